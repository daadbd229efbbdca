# Functional ECO 1 (release 1.1): the frame interrupt, as patches to a copy of the
# release 1.0 sources and a stage script on the 1.0 routed database of the top

ECO1 := $(B)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(foreach part,rtl model tb constraints,$(wildcard eco/$(part).patch))
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv constraints/*.sdc)) design.json

# Patched copy. The design file names the copy's sources, so that sign-off reads them.
$(ECO1)/src.sum: FORCE
	$(call update_sum,$@,$(ECO1_SOURCES) $(ECO1_PATCHES) eco/eco.mk,)
$(ECO1)/src.done: $(ECO1)/src.sum
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb constraints $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@sed -E 's#"(rtl|tb|model|constraints)/#"$(ECO1_SRC)/\1/#g' design.json > $(ECO1)/design.json
	@touch $@

.PHONY: eco1-src
eco1-src: $(ECO1)/src.done

# Synthesis of the patched top, with the project's synthesis script and settings
DESIGN_eco1 := hdrf_top
SDC_eco1 := $(ECO1_SRC)/constraints/hdrf_top.func.sdc
MACRO_LIBS_eco1 := $(MACRO_LIBS_top)
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
strict_sdc = $(if $(filter constraints/% $(ECO1_SRC)/constraints/%,$(SDC_$(1))),1,0)

# Only the patched RTL and constraints count, so that a change of the bench leaves the layout.
$(ECO1)/synth.sum: FORCE $(B)/quad/abstract.sum | $(ECO1)/src.done
	$(call update_sum,$@,$(ECO1_RTL) $(SDC_eco1) $(B)/quad/abstract.sum tools/synth.tcl tools/flow.mk Makefile,$(DONT_USE))
$(ECO1)/synth.done: private RTL_FILES := $(ECO1_RTL)
$(ECO1)/synth.done: $(ECO1)/synth.sum | $(ECO1)/src.done $(B)/quad/abstract.done
	$(call run_synth,eco1)
	@touch $@

# The patch: the changed registers' cones of the new netlist, against the 1.0 netlist
$(ECO1)/patch.sum: FORCE $(ECO1)/synth.sum $(B)/top/synth.sum
	$(call update_sum,$@,$(ECO1)/synth.sum $(B)/top/synth.sum eco/netlist_diff.py,)
$(ECO1)/patch.done: $(ECO1)/patch.sum | $(ECO1)/synth.done $(B)/top/synth.done
	@echo "netlist comparison of eco1"
	@mkdir -p $(ECO1)/reports
	@python3 eco/netlist_diff.py $(B)/top/synth/hdrf_top.v $(ECO1)/synth/hdrf_top.v $(ECO1)/patch.tcl \
	  $(ECO1)/reports/patch.rpt --lef $(LEFS_top) --lib $(LIBS_SS)
	@cat $(ECO1)/reports/patch.rpt
	@touch $@

# The stage on the 1.0 routed database, then the GDS with the 1.0 partition merged
LEFS_eco1 := $(LEFS_top)
BLOCKS_GDS_eco1 := hdrf_quad
ECO1_ENV = $(call stage_env,top,route,$(B)/top/route.odb,$(SDC_eco1),$(LIBS_SS) $(MACRO_LIBS_top)) \
  RESULTS=$(ECO1) STAGE=route ECO_PATCH=$(ECO1)/patch.tcl

$(ECO1)/route.sum: FORCE $(ECO1)/patch.sum $(B)/top/route.sum | $(ECO1)/src.done
	$(call update_sum,$@,$(ECO1)/patch.sum $(B)/top/route.sum eco/eco1.tcl $(COMMON_TCL) $(SETTINGS_top) $(SDC_eco1) tools/flow.mk $(PNR_HOOKS),$(DONT_USE))
$(ECO1)/route.done: $(ECO1)/route.sum | $(ECO1)/patch.done $(B)/top/route.done
	$(call run_pnr,eco1,eco/eco1.tcl,route,$(ECO1_ENV))
	@touch $@

$(ECO1)/final.gds: $(ECO1)/route.done $(B)/quad/final.gds flow/common/stream.py
	$(call stream,eco1,$(KIT_GDS) $(B)/quad/final.gds)
	cp $(ECO1)/route.def $(ECO1)/final.def

$(ECO1)/synth.v: $(ECO1)/synth.done
	cp $(ECO1)/synth/hdrf_top.v $@

.PHONY: eco1 eco1-route
eco1-route: $(ECO1)/route.done
eco1: $(ECO1)/final.gds $(ECO1)/synth.v

# Hand-off views and the checks of the routed netlist of the ECO'd top, by the rules of the
# other levels. The ECO adds no flop to a chain, so the chains are those of 1.0.
SDC_DIR_eco1 := $(ECO1_SRC)/constraints
DESIGN_JSON_eco1 := $(ECO1)/design.json
EQ_RTL_eco1 := $(ECO1_RTL)
CHECK_NETLIST_eco1 ?= $(call routed_netlist,eco1)
BLOCKS_eco1 := $(call routed_netlist,quad)
BLOCK_CHAINS_eco1 := --block-chains $(B)/quad/scan_chains.txt
SCAN_BLOCKS_eco1 := --block-chains $(B)/quad/scan_chains.txt
ECO1_CHECKS := $(B)/checks/eco1
HANDOFF_VIEWS_eco1 := $(ECO1_CHECKS)/port_capture.csv $(ECO1_CHECKS)/port_capture.rpt
HANDOFF_NEEDS_eco1 := $(B)/quad/handoff.done $(ECO1_CHECKS)/port_capture.csv
HANDOFF_FLAGS_eco1 := --block-dir $(B)/quad/handoff
HANDOFF_ORIGIN_eco1 = --origin "constraints/$(DESIGN_eco1).$$$$mode.sdc with eco/constraints.patch"

$(B)/top/scan_chains.txt: $(B)/top/scan.done
$(ECO1)/scan_chains.txt: $(B)/top/scan_chains.txt
	cp $< $@
$(ECO1)/handoff/netlist.done: $(ECO1)/scan_chains.txt

$(eval $(call netlist_rule,eco1))
$(eval $(call handoff_rule,eco1))
$(eval $(call check_rules,eco1))
scan-shift-eco1 reset-sim-eco1: $(B)/quad/handoff/netlist.done

# The flat checks of the ECO'd top with the partition read the two whole sign-off runs.
ECO1_FLAT := CHECKS=$(ECO1_CHECKS) FLAT_TOP_RUN=$(B)/signoff/hdrf_top_eco1 FLAT_SDC_DIR=$(SDC_DIR_eco1) \
  FLAT_TOP_SYNTH=$(ECO1)/synth/hdrf_top.v
.PHONY: flat-checks-eco1
flat-checks-eco1:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-checks $(ECO1_FLAT)
$(ECO1_CHECKS)/port_capture.csv: $(ECO1)/route.done $(B)/signoff/hdrf_top_eco1/report.json scripts/port_capture.tcl
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-capture $(ECO1_FLAT)
$(ECO1_CHECKS)/port_capture.rpt: $(ECO1_CHECKS)/port_capture.csv

# The netlist comparison on a bad input: with the two netlists swapped, the patch would have
# to remove the six new registers, which the stage script does not do, so it must stop.
.PHONY: eco1-bad-inputs
eco1-bad-inputs: $(ECO1)/patch.done
	@mkdir -p $(ECO1)/bad
	@if python3 eco/netlist_diff.py $(ECO1)/synth/hdrf_top.v $(B)/top/synth/hdrf_top.v $(ECO1)/bad/patch.tcl \
	    $(ECO1)/bad/patch.rpt --lef $(LEFS_top) --lib $(LIBS_SS) > $(ECO1)/bad/out.txt 2>&1; then \
	  echo "the netlist comparison passed swapped netlists"; exit 1; fi
	@grep -q "registers were removed" $(ECO1)/bad/out.txt || { cat $(ECO1)/bad/out.txt; \
	  echo "the netlist comparison failed for another reason"; exit 1; }
	@echo "netlist comparison on swapped netlists: $$(tail -1 $(ECO1)/bad/out.txt)"
