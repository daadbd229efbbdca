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
	$$(call run_pnr,$(1),flow/common/handoff.tcl,handoff,$$(call stage_env,$(1),handoff,$(B)/$(1)/route.odb,$(SDC_$(1)),$(LIBS_SS) $(MACRO_LIBS_$(1))) CLOCK_TREE_BUILT=1 HANDOFF_DIR=$(B)/$(1)/handoff)
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(level))))

# Hand-off folder: GDS, DEF, netlists, SPEF and constraints of each level, the scan
# description, the partition's abstract, and the port capture report with the top. The
# constraints take the clock arrivals that the hand-off session measured, and their comment
# names HANDOFF_RUN.
sdc_dir = $(or $(SDC_DIR_$(1)),constraints)
HANDOFF_RUN ?= the hand-off of commit $(shell git rev-parse --short HEAD)
HANDOFF_VIEWS_quad := $(QUAD_VIEWS)/hdrf_quad.lef $(foreach corner,SS TT FF,$(QUAD_VIEWS)/hdrf_quad_$(corner).lib)
HANDOFF_VIEWS_top := $(B)/checks/port_capture.csv $(B)/checks/port_capture.rpt
HANDOFF_NEEDS_quad := $(B)/quad/abstract.done
HANDOFF_NEEDS_top := $(B)/quad/handoff.done $(B)/checks/port_capture.csv
HANDOFF_FLAGS_quad := --partition
HANDOFF_FLAGS_top := --block-dir $(B)/quad/handoff
SCAN_BLOCKS_top := --block-chains $(B)/quad/scan_chains.txt
grade_names = $(foreach grade,$(GRADES),$(firstword $(subst =, ,$(grade))))
grade_flags = $(foreach grade,$(GRADES),--grade $(grade))
define handoff_rule
$(B)/$(1)/handoff.done: $(B)/$(1)/handoff/netlist.done $(B)/$(1)/final.gds \
    $(call sdc_dir,$(1))/$(DESIGN_$(1)).func.sdc $(call sdc_dir,$(1))/$(DESIGN_$(1)).shift.sdc \
    $(foreach name,$(grade_names),$(call sdc_dir,$(1))/$(DESIGN_$(1))_$(name).func.sdc) $(HANDOFF_NEEDS_$(1)) \
    scripts/handoff_sdc.py scripts/scan_description.py scripts/check_handoff.py
	@rm -f $$@
	cp $(B)/$(1)/final.gds $(B)/$(1)/handoff/$(DESIGN_$(1)).gds
	cp $(B)/$(1)/final.def $(B)/$(1)/handoff/$(DESIGN_$(1)).def
	cp $(HANDOFF_VIEWS_$(1)) $(B)/$(1)/handoff/
	@for mode in func shift; do \
	  $(PYTHON) scripts/handoff_sdc.py --sdc $(call sdc_dir,$(1))/$(DESIGN_$(1)).$$$$mode.sdc \
	    --arrivals $(B)/$(1)/reports/handoff_arrivals.rpt --run "$(HANDOFF_RUN)" $(HANDOFF_ORIGIN_$(1)) \
	    --out $(B)/$(1)/handoff/$(DESIGN_$(1)).$$$$mode.sdc || exit 1; \
	done
	@for name in $(grade_names); do \
	  $(PYTHON) scripts/handoff_sdc.py --sdc $(call sdc_dir,$(1))/$(DESIGN_$(1))_$$$$name.func.sdc \
	    --arrivals $(B)/$(1)/reports/handoff_arrivals.rpt --run "$(HANDOFF_RUN)" \
	    --out $(B)/$(1)/handoff/$(DESIGN_$(1))_$$$$name.func.sdc || exit 1; \
	done
	@$(PYTHON) scripts/scan_description.py --chains $(B)/$(1)/scan_chains.txt $(SCAN_BLOCKS_$(1)) \
	  --design $(DESIGN_$(1)) --out-dir $(B)/$(1)/handoff
	@$(PYTHON) scripts/check_handoff.py --dir $(B)/$(1)/handoff --design $(DESIGN_$(1)) \
	  $(HANDOFF_FLAGS_$(1)) $(grade_flags) --report $(B)/$(1)/reports/handoff.rpt
	@touch $$@
.PHONY: handoff-$(1)
handoff-$(1): $(B)/$(1)/handoff.done
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))
handoff: handoff-quad handoff-top

# The top's hand-off carries the flat port capture report, so the check runs first whenever
# the report is older than the layouts or the sign-off runs that it reads. Unless both levels'
# sign-off runs are newer than their layouts, it reads the flow's routed files.
$(B)/checks/port_capture.csv: $(B)/quad/route.done $(B)/top/route.done scripts/port_capture.tcl \
    scripts/flat_load.tcl constraints/hdrf_top.func.sdc \
    $(wildcard $(B)/signoff/hdrf_quad/report.json $(B)/signoff/hdrf_top/report.json)
	@if [ $(B)/signoff/hdrf_quad/report.json -nt $(B)/quad/route.done ] && \
	  [ $(B)/signoff/hdrf_top/report.json -nt $(B)/top/route.done ]; then from=; else from=FLAT_FROM=flow; fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-capture $$from
$(B)/checks/port_capture.rpt: $(B)/checks/port_capture.csv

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
	@$$(call eq_check,$(1),$(CHECK_NETLIST_$(1)),$(B)/eq/$(1),$(B)/$(1)/reports/eq.rpt,$(CHECK_NETLIST_$(1)),$(EQ_RTL_$(1)))

# All three run, and the target fails after them if any did.
netlist-checks-$(1): $(B)/$(1)/route.done $(B)/$(1)/handoff/netlist.done $(if $(BLOCKS_$(1)),$(B)/quad/handoff/netlist.done)
	@status=0; \
	$$(call eq_check,$(1),$(CHECK_NETLIST_$(1)),$(B)/eq/$(1),$(B)/$(1)/reports/eq.rpt,$(CHECK_NETLIST_$(1)),$(EQ_RTL_$(1))) || status=1; \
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
	@$(PYTHON) scripts/netlist_patch.py --patch tests/cases/eq_spare_inverter.patch \
	  $(call routed_netlist,quad) $(BAD)/eq_spare.v
	@$(call must_fail,$(call eq_check,quad,$(BAD)/eq_spare.v,$(B)/eq/quad_spare,$(BAD)/eq_spare.rpt,tests/cases/eq_spare_inverter.patch),eq_spare,NOT-EQUIVALENT)
	@patch -s -o - rtl/hdrf_aligner.sv tests/cases/eq_open_value.patch > $(BAD)/hdrf_aligner.sv
	@$(call must_fail,$(call eq_check,quad,$(call routed_netlist,quad),$(B)/eq/quad_open,$(BAD)/eq_open.rpt,tests/cases/eq_open_value.patch,$(filter-out rtl/hdrf_aligner.sv,$(RTL_FILES)) $(BAD)/hdrf_aligner.sv),eq_open,holds open values)
	@rm -f $(BAD)/*.v $(BAD)/*.sv

# The hand-off check on a copy of the partition's folder with one view left out, or written by
# a sed script from tests/cases: $(1) the view, $(2) the script or nothing, $(3) the case's
# name, $(4) the failure that it must give, $(5) the view that the script reads, if another
define handoff_fault
	@rm -rf $(BAD)/handoff && mkdir -p $(BAD)/handoff && cp -l $(B)/quad/handoff/hdrf_quad* $(BAD)/handoff/
	@rm $(BAD)/handoff/$(1)
	$(if $(2),@sed -f tests/cases/$(2) $(B)/quad/handoff/$(or $(5),$(1)) > $(BAD)/handoff/$(1))
	@$(call must_fail,$(PYTHON) scripts/check_handoff.py --dir $(BAD)/handoff --design hdrf_quad --partition \
	  $(grade_flags) --report $(BAD)/$(3).rpt,$(3),$(4))
endef

.PHONY: handoff-bad-inputs
netlist-bad-inputs: handoff-bad-inputs
handoff-bad-inputs: $(B)/quad/handoff.done
	@mkdir -p $(BAD)
	$(call handoff_fault,hdrf_quad_SS.spef,,handoff-spef,FAIL hdrf_quad_SS.spef: missing)
	$(call handoff_fault,hdrf_quad_FF.lib,handoff_slow_ff_view.sed,handoff-view,FAIL clock-to-output by corner,hdrf_quad_SS.lib)
	$(call handoff_fault,hdrf_quad.shift.sdc,handoff_sdc_helper.sed,handoff-sdc,FAIL hdrf_quad.shift.sdc: sources a file)
	$(call handoff_fault,hdrf_quad_scan.txt,handoff_scan_port.sed,handoff-scan,FAIL scan ports and netlist: not ports)
	$(call handoff_fault,hdrf_quad_1500.func.sdc,handoff_grade_period.sed,handoff-grade,FAIL hdrf_quad_1500.func.sdc: core_clk period,hdrf_quad.func.sdc)
	@rm -rf $(BAD)/handoff
