# Functional ECO on the routed top: make eco ECO=NAME builds the change in eco/NAME/

ECO_TARGETS := eco eco-src eco-synth eco-patch eco-route eco-handoff eco-netlist-checks eco-eq \
  eco-flat-checks
.PHONY: $(ECO_TARGETS) eco-bad-inputs

ifeq ($(ECO),)
$(ECO_TARGETS):
	@echo "name the change: make $@ ECO=NAME, with its patches in eco/NAME/"; exit 1
else

# The name becomes the prefix of the change's cells and nets in the layout.
ifeq ($(shell echo '$(ECO)' | grep -xE '[a-z][a-z0-9_]*'),)
  $(error ECO=$(ECO): a change's name takes lower-case letters, digits and underscores, and starts with a letter)
endif
ECO_DIR := eco/$(ECO)
ECO_PATCHES := $(wildcard $(foreach part,rtl model tb constraints,$(ECO_DIR)/$(part).patch))
ifeq ($(ECO_PATCHES),)
  $(error no rtl, model, tb or constraints patch in $(ECO_DIR))
endif

# The change is a level of its own to the tools' rules, named after its folder in the build.
ECO_LEVEL := eco/$(ECO)
ECO_OUT := $(B)/$(ECO_LEVEL)
ECO_SRC := $(ECO_OUT)/src

# The change's own settings, if it has any: the sign-off configuration whose run the flat
# checks and the hand-off's port capture read, and the functional constraints they take
-include $(ECO_DIR)/settings.mk
ECO_SIGNOFF ?= hdrf_top_$(ECO)
ECO_FLAT_SDC ?= $(ECO_SRC)/constraints/hdrf_top.func.sdc

# Patched copy. The design files name the copy's sources, so that sign-off reads them. A
# patch may change files but neither add nor remove one, because the copy's file lists are
# those of the main sources. Where the project has grades, the copy's grade files must
# follow its patched base files.
ECO_COPIED := rtl model tb constraints designs design.json
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv constraints/*.sdc designs/*.json)) design.json
$(ECO_OUT)/src.sum: FORCE
	$(call update_sum,$@,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,$(ECO))
$(ECO_OUT)/src.done: $(ECO_OUT)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_OUT)/designs
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@diff <(find $(ECO_COPIED) -type f | sort) <(cd $(ECO_SRC) && find $(ECO_COPIED) -type f | sort) \
	  || { echo "the patches of $(ECO_DIR) add or remove files"; exit 1; }
	$(if $(wildcard scripts/grade_files.py),@python3 scripts/grade_files.py --check --root $(ECO_SRC) \
	  || { echo "the patches must carry the grade files that scripts/grade_files.py writes from the patched base files"; exit 1; })
	@sed -E 's#"(rtl|tb|model|constraints)/#"$(ECO_SRC)/\1/#g' design.json > $(ECO_OUT)/design.json
	@for file in designs/*.json; do \
	  sed -E 's#"(rtl|tb|model|constraints)/#"$(ECO_SRC)/\1/#g' $$file > $(ECO_OUT)/$$file; done
	@touch $@

# Synthesis of the patched top, with the project's synthesis script and settings
DESIGN_$(ECO_LEVEL) := hdrf_top
SDC_$(ECO_LEVEL) := $(ECO_SRC)/$(TOP_SDC)
MACRO_LIBS_$(ECO_LEVEL) := $(MACRO_LIBS_top)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
strict_sdc = $(if $(filter constraints/% $(ECO_SRC)/constraints/%,$(SDC_$(1))),1,0)

# Only the patched RTL and constraints count, so that a change of the bench leaves the layout.
$(ECO_OUT)/synth.sum: FORCE $(B)/quad/abstract.sum | $(ECO_OUT)/src.done
	$(call update_sum,$@,$(ECO_RTL) $(SDC_$(ECO_LEVEL)) $(B)/quad/abstract.sum tools/synth.tcl tools/flow.mk Makefile,$(DONT_USE))
$(ECO_OUT)/synth.done: private RTL_FILES := $(ECO_RTL)
$(ECO_OUT)/synth.done: $(ECO_OUT)/synth.sum | $(ECO_OUT)/src.done $(B)/quad/abstract.done
	$(call run_synth,$(ECO_LEVEL))
	@touch $@

# The patch: the changed registers' cones of the new netlist, against the top's netlist
$(ECO_OUT)/patch.sum: FORCE $(ECO_OUT)/synth.sum $(B)/top/synth.sum
	$(call update_sum,$@,$(ECO_OUT)/synth.sum $(B)/top/synth.sum eco/netlist_diff.py,)
$(ECO_OUT)/patch.done: $(ECO_OUT)/patch.sum | $(ECO_OUT)/synth.done $(B)/top/synth.done
	@echo "netlist comparison of $(ECO)"
	@mkdir -p $(ECO_OUT)/reports
	@python3 eco/netlist_diff.py $(B)/top/synth/hdrf_top.v $(ECO_OUT)/synth/hdrf_top.v $(ECO_OUT)/patch.tcl \
	  $(ECO_OUT)/reports/patch.rpt --lef $(LEFS_top) --lib $(LIBS_SS)
	@cat $(ECO_OUT)/reports/patch.rpt
	@touch $@

# The stage on the top's routed database, then the GDS with the partition merged
LEFS_$(ECO_LEVEL) := $(LEFS_top)
BLOCKS_GDS_$(ECO_LEVEL) := hdrf_quad
ECO_ENV = $(call stage_env,top,route,$(B)/top/route.odb,$(SDC_$(ECO_LEVEL)),$(LIBS_SS) $(MACRO_LIBS_top)) \
  RESULTS=$(ECO_OUT) STAGE=route ECO_NAME=$(ECO) ECO_PATCH=$(ECO_OUT)/patch.tcl

$(ECO_OUT)/route.sum: FORCE $(ECO_OUT)/patch.sum $(B)/top/route.sum | $(ECO_OUT)/src.done
	$(call update_sum,$@,$(ECO_OUT)/patch.sum $(B)/top/route.sum eco/eco_stage.tcl $(COMMON_TCL) $(SETTINGS_top) $(SDC_$(ECO_LEVEL)) tools/flow.mk $(PNR_HOOKS),$(DONT_USE) $(ECO))
$(ECO_OUT)/route.done: $(ECO_OUT)/route.sum | $(ECO_OUT)/patch.done $(B)/top/route.done
	$(call run_pnr,$(ECO_LEVEL),eco/eco_stage.tcl,route,$(ECO_ENV))
	@touch $@

$(ECO_OUT)/final.gds: $(ECO_OUT)/route.done $(B)/quad/final.gds flow/common/stream.py
	$(call stream,$(ECO_LEVEL),$(KIT_GDS) $(B)/quad/final.gds)
	cp $(ECO_OUT)/route.def $(ECO_OUT)/final.def

$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.done
	cp $(ECO_OUT)/synth/hdrf_top.v $@

eco-src: $(ECO_OUT)/src.done
eco-synth: $(ECO_OUT)/synth.done
eco-patch: $(ECO_OUT)/patch.done
eco-route: $(ECO_OUT)/route.done
eco: $(ECO_OUT)/final.gds $(ECO_OUT)/synth.v

# Hand-off views and the checks of the routed netlist of the ECO'd top, by the rules of the
# other levels. The stage stitches no new flop into a chain, so the chains are the top's.
ECO_CHECKS := $(B)/checks/$(ECO_SIGNOFF)
SDC_DIR_$(ECO_LEVEL) := $(ECO_SRC)/constraints
DESIGN_JSON_$(ECO_LEVEL) := $(ECO_OUT)/design.json
EQ_RTL_$(ECO_LEVEL) := $(ECO_RTL)
CHECK_NETLIST_$(ECO_LEVEL) ?= $(call routed_netlist,$(ECO_LEVEL))
BLOCKS_$(ECO_LEVEL) := $(call routed_netlist,quad)
BLOCK_CHAINS_$(ECO_LEVEL) := --block-chains $(B)/quad/scan_chains.txt
SCAN_BLOCKS_$(ECO_LEVEL) := --block-chains $(B)/quad/scan_chains.txt
HANDOFF_VIEWS_$(ECO_LEVEL) := $(ECO_CHECKS)/port_capture.csv $(ECO_CHECKS)/port_capture.rpt
HANDOFF_NEEDS_$(ECO_LEVEL) := $(B)/quad/handoff.done $(ECO_CHECKS)/port_capture.csv
HANDOFF_FLAGS_$(ECO_LEVEL) := --block-dir $(B)/quad/handoff
HANDOFF_ORIGIN_$(ECO_LEVEL) = --origin "constraints/hdrf_top.$$$$mode.sdc$(if $(wildcard $(ECO_DIR)/constraints.patch), with $(ECO_DIR)/constraints.patch)"

$(B)/top/scan_chains.txt: $(B)/top/scan.done
$(ECO_OUT)/scan_chains.txt: $(B)/top/scan_chains.txt
	cp $< $@
$(ECO_OUT)/handoff/netlist.done: $(ECO_OUT)/scan_chains.txt

$(eval $(call netlist_rule,$(ECO_LEVEL)))
$(eval $(call handoff_rule,$(ECO_LEVEL)))
$(eval $(call check_rules,$(ECO_LEVEL)))
scan-shift-$(ECO_LEVEL) reset-sim-$(ECO_LEVEL): $(B)/quad/handoff/netlist.done

eco-handoff: handoff-$(ECO_LEVEL)
eco-netlist-checks: netlist-checks-$(ECO_LEVEL)
eco-eq: eq-$(ECO_LEVEL)

# The flat checks of the ECO'd top with the partition read the two whole sign-off runs.
ECO_FLAT := CHECKS=$(ECO_CHECKS) FLAT_TOP_RUN=$(B)/signoff/$(ECO_SIGNOFF) FLAT_SDC_DIR=$(SDC_DIR_$(ECO_LEVEL)) \
  FLAT_SDC_func=$(ECO_FLAT_SDC) FLAT_TOP_SYNTH=$(ECO_OUT)/synth/hdrf_top.v
eco-flat-checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-checks $(ECO_FLAT)
$(ECO_CHECKS)/port_capture.csv: $(ECO_OUT)/route.done $(B)/signoff/$(ECO_SIGNOFF)/report.json scripts/port_capture.tcl
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-capture $(ECO_FLAT)
$(ECO_CHECKS)/port_capture.rpt: $(ECO_CHECKS)/port_capture.csv

endif

# The netlist comparison on two small netlists of tests/cases. The second lacks a register
# of the first, which the stage script can't remove, so the comparison must stop. Taken the
# other way round the register is added, and the comparison must pass.
ECO_BAD := $(B)/eco/bad-inputs
eco-bad-inputs:
	@mkdir -p $(ECO_BAD)
	@python3 eco/netlist_diff.py tests/cases/eco_removed_register.v tests/cases/eco_base.v $(ECO_BAD)/added.tcl \
	    $(ECO_BAD)/added.rpt --lef $(KIT_LEFS) --lib $(LIBS_SS) > $(ECO_BAD)/added.out 2>&1 \
	  || { cat $(ECO_BAD)/added.out; echo "the netlist comparison refused an added register"; exit 1; }
	@if python3 eco/netlist_diff.py tests/cases/eco_base.v tests/cases/eco_removed_register.v $(ECO_BAD)/removed.tcl \
	    $(ECO_BAD)/removed.rpt --lef $(KIT_LEFS) --lib $(LIBS_SS) > $(ECO_BAD)/removed.out 2>&1; then \
	  echo "the netlist comparison passed a removed register"; exit 1; fi
	@grep -q "registers were removed" $(ECO_BAD)/removed.out || { cat $(ECO_BAD)/removed.out; \
	  echo "the netlist comparison failed for another reason"; exit 1; }
	@echo "netlist comparison on a removed register: $$(tail -1 $(ECO_BAD)/removed.out)"
