# Hand-off views and the checks of the routed netlists, included by the Makefile after ci.mk

NETLIST_THREADS ?= 4
NETLIST_SIM_TIMEOUT ?= 900
RESET_CHECK_CYCLES ?= 3000
EQ_WALL ?= 1200
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1

KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))
DESIGN_JSON_quad := designs/hdrf_quad.json
DESIGN_JSON_top := design.json
routed_netlist = $(B)/$(1)/handoff/$(DESIGN_$(1)).v

# The checks read the routed netlist. Another one, such as the sign-off run's own
# build/signoff/hdrf_quad/layout/final.v, can be given on the command line.
CHECK_NETLIST_quad ?= $(call routed_netlist,quad)
CHECK_NETLIST_top ?= $(call routed_netlist,top)

# The top's simulations take the partition's routed netlist for its four instances.
BLOCKS_quad :=
BLOCKS_top := $(call routed_netlist,quad)
BLOCK_CHAINS_top := --block-chains $(B)/quad/scan_chains.txt

.PHONY: handoff netlist-checks netlist-bad-inputs

# Routed netlists, with and without supply pins, and the extracted parasitics
define netlist_rule
$(B)/$(1)/handoff/netlist.done: private override NUM_THREADS := $(NETLIST_THREADS)
$(B)/$(1)/handoff/netlist.done: $(B)/$(1)/route.done flow/common/handoff.tcl flow/common/open.tcl flow/common/rc.tcl
	@rm -f $$@
	$$(call run_pnr,$(1),flow/common/handoff.tcl,handoff,$$(call stage_env,$(1),handoff,$(B)/$(1)/route.odb,$(SDC_$(1)),$(LIBS_SS) $(MACRO_LIBS_$(1))) HANDOFF_DIR=$(B)/$(1)/handoff)
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))

# Hand-off folder: netlists, SPEF, GDS, both modes' constraints, and the partition's abstract
HANDOFF_VIEWS_quad := $(QUAD_VIEWS)/hdrf_quad.lef $(foreach corner,SS TT FF,$(QUAD_VIEWS)/hdrf_quad_$(corner).lib)
HANDOFF_VIEWS_top :=
define handoff_rule
$(B)/$(1)/handoff.done: $(B)/$(1)/handoff/netlist.done $(B)/$(1)/final.gds \
    constraints/$(DESIGN_$(1)).func.sdc constraints/$(DESIGN_$(1)).shift.sdc \
    $(if $(HANDOFF_VIEWS_$(1)),$(B)/quad/abstract.done) scripts/check_handoff.py
	@rm -f $$@
	cp $(B)/$(1)/final.gds $(B)/$(1)/handoff/$(DESIGN_$(1)).gds
	cp constraints/$(DESIGN_$(1)).func.sdc constraints/$(DESIGN_$(1)).shift.sdc $(B)/$(1)/handoff/
	$(if $(HANDOFF_VIEWS_$(1)),cp $(HANDOFF_VIEWS_$(1)) $(B)/$(1)/handoff/)
	@$(PYTHON) scripts/check_handoff.py --dir $(B)/$(1)/handoff --design $(DESIGN_$(1)) \
	  $(if $(HANDOFF_VIEWS_$(1)),--partition) --report $(B)/$(1)/reports/handoff.rpt
	@touch $$@
.PHONY: handoff-$(1)
handoff-$(1): $(B)/$(1)/handoff.done
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))
handoff: handoff-quad handoff-top

# Scan shift and reset simulations: $(1) level, $(2) scan or reset, $(3) netlist, $(4) work
# folder, $(5) report, $(6) label
netlist_sim = $(PYTHON) tools/netlist_sim.py $(2) --design $(DESIGN_JSON_$(1)) --netlist $(3) \
  --blocks $(BLOCKS_$(1)) --models $(SRAM_MODELS) --kit-models $(KIT_MODELS) \
  --chains $(B)/$(1)/scan_chains.txt $(BLOCK_CHAINS_$(1)) --cycles $(RESET_CHECK_CYCLES) \
  --threads $(NETLIST_THREADS) --timeout $(NETLIST_SIM_TIMEOUT) --out $(4) --report $(5) --label "$(6)"

# Equivalence with the RTL: $(1) level, $(2) netlist, $(3) work folder, $(4) report, $(5) label,
# $(6) other RTL files than the project's
eq_check = $(PYTHON) tools/eq_check.py --design $(DESIGN_JSON_$(1)) --top $(DESIGN_$(1)) --netlist $(2) \
  --libs $(LIBS_SS) $(MACRO_LIBS_$(1)) --stages $(B)/$(1)/synth/stages --workdir $(3) --report $(4) \
  --wall $(EQ_WALL) --threads $(NETLIST_THREADS) --label "$(5)" $(or $(6),$(RTL_FILES))

define check_rules
.PHONY: scan-shift-$(1) reset-sim-$(1) eq-$(1) netlist-checks-$(1)
scan-shift-$(1): $(B)/$(1)/handoff/netlist.done
	@$$(call netlist_sim,$(1),scan,$(CHECK_NETLIST_$(1)),$(B)/$(1)/checks/scan,$(B)/$(1)/reports/scan_shift.rpt,$(CHECK_NETLIST_$(1)))

reset-sim-$(1): $(B)/$(1)/handoff/netlist.done
	@$$(call netlist_sim,$(1),reset,$(CHECK_NETLIST_$(1)),$(B)/$(1)/checks/reset,$(B)/$(1)/reports/reset_sim.rpt,$(CHECK_NETLIST_$(1)))

eq-$(1): $(B)/$(1)/route.done $(B)/$(1)/handoff/netlist.done
	@$$(call eq_check,$(1),$(CHECK_NETLIST_$(1)),$(B)/eq/$(1),$(B)/$(1)/reports/eq.rpt,$(CHECK_NETLIST_$(1)))

# All three run, and the target fails after them if any did.
netlist-checks-$(1): $(B)/$(1)/route.done $(B)/$(1)/handoff/netlist.done $(if $(BLOCKS_$(1)),$(B)/quad/handoff/netlist.done)
	@status=0; \
	$$(call eq_check,$(1),$(CHECK_NETLIST_$(1)),$(B)/eq/$(1),$(B)/$(1)/reports/eq.rpt,$(CHECK_NETLIST_$(1))) || status=1; \
	$$(call netlist_sim,$(1),scan,$(CHECK_NETLIST_$(1)),$(B)/$(1)/checks/scan,$(B)/$(1)/reports/scan_shift.rpt,$(CHECK_NETLIST_$(1))) || status=1; \
	$$(call netlist_sim,$(1),reset,$(CHECK_NETLIST_$(1)),$(B)/$(1)/checks/reset,$(B)/$(1)/reports/reset_sim.rpt,$(CHECK_NETLIST_$(1))) || status=1; \
	exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# The top's simulations need the partition's routed netlist.
scan-shift-top reset-sim-top: $(B)/quad/handoff/netlist.done

netlist-checks: netlist-checks-quad netlist-checks-top

# Each check on a copy of the partition's outputs with one fault from tests/cases, where it
# must fail for the fault's own reason.
BAD := $(B)/quad/checks/bad
must_fail = if $(1) > $(BAD)/$(2).out 2>&1; then cat $(BAD)/$(2).out; \
    echo "the $(2) check passed a bad input"; exit 1; fi; \
  grep -q -E "$(3)" $(BAD)/$(2).out || { cat $(BAD)/$(2).out; echo "the $(2) check failed for another reason"; exit 1; }; \
  echo "$(2) check on a bad input: $$(grep -E '^FAIL' $(BAD)/$(2).out)"

netlist-bad-inputs: $(B)/quad/handoff.done
	@mkdir -p $(BAD)
	@$(PYTHON) scripts/netlist_patch.py --patch tests/cases/scan_skip_flop.patch \
	  --chains $(B)/quad/scan_chains.txt $(call routed_netlist,quad) $(BAD)/scan.v
	@$(call must_fail,$(call netlist_sim,quad,scan,$(BAD)/scan.v,$(BAD)/scan,$(BAD)/scan.rpt,tests/cases/scan_skip_flop.patch),scan,scan_in\[3\].*wrong length)
	@$(PYTHON) scripts/netlist_patch.py --patch tests/cases/reset_lost_valid.patch \
	  $(call routed_netlist,quad) $(BAD)/reset.v
	@$(call must_fail,$(call netlist_sim,quad,reset,$(BAD)/reset.v,$(BAD)/reset,$(BAD)/reset.rpt,tests/cases/reset_lost_valid.patch),reset,axis_tvalid: unknown)
	@$(PYTHON) scripts/netlist_patch.py --patch tests/cases/eq_gate_swap.patch \
	  $(call routed_netlist,quad) $(BAD)/eq.v
	@$(call must_fail,$(call eq_check,quad,$(BAD)/eq.v,$(B)/eq/quad_bad,$(BAD)/eq.rpt,tests/cases/eq_gate_swap.patch),eq,NOT-EQUIVALENT)
	@patch -s -o - rtl/hdrf_aligner.sv tests/cases/eq_open_value.patch > $(BAD)/hdrf_aligner.sv
	@$(call must_fail,$(call eq_check,quad,$(call routed_netlist,quad),$(B)/eq/quad_open,$(BAD)/eq_open.rpt,tests/cases/eq_open_value.patch,$(filter-out rtl/hdrf_aligner.sv,$(RTL_FILES)) $(BAD)/hdrf_aligner.sv),eq_open,holds open values)
	@rm -rf $(BAD)/handoff && mkdir -p $(BAD)/handoff
	@cp -l $(filter-out %.spef,$(wildcard $(B)/quad/handoff/hdrf_quad*)) $(BAD)/handoff/
	@$(call must_fail,$(PYTHON) scripts/check_handoff.py --dir $(BAD)/handoff --design hdrf_quad --partition --report $(BAD)/handoff.rpt,handoff,hdrf_quad.spef: FAIL missing)
	@rm -f $(BAD)/*.v $(BAD)/*.sv
