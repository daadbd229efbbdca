# Implementation flow of Chengdu-HDRF, partition and top. The tools and their command
# lines are in tools/flow.mk.

NUM_THREADS ?= 8
ifneq ($(filter-out 1 2 3 4 5 6 7 8,$(NUM_THREADS)),)
  $(error NUM_THREADS is $(NUM_THREADS); the machine is shared, so runs take 8 threads at most)
endif
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
B := build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Kit views. Setup is timed at SS, with every threshold flavour offered and LVT first.
VTS := LVT RVT SLVT
kit_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Flops stay LVT and need a scan twin. The platform's small *xp* and *x1p* cells crowd
# the pins and are left out, as in its own flow.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* \
  $(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) SDF*_ASAP7_75t_$(vt) DHL*_ASAP7_75t_$(vt) \
    DLL*_ASAP7_75t_$(vt) ICG*_ASAP7_75t_$(vt))

# Design sources and constraints
RTL_FILES := rtl/hdrf_pkg.sv $(filter-out rtl/hdrf_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(EXTRA_RTL)
# Speed grades beside the base one, each with its core_clk period in ps. The flow runs
# against the 1.5 GHz grade's constraints, which scripts/grade_files.py writes.
GRADES := 1500=666.7
QUAD_SDC ?= constraints/hdrf_quad_1500.func.sdc
TOP_SDC ?= constraints/hdrf_top_1500.func.sdc

LEVELS := quad top
DESIGN_quad := hdrf_quad
DESIGN_top := hdrf_top
SDC_quad := $(QUAD_SDC)
SDC_top := $(TOP_SDC)

# Unconstrained endpoints and constraints that match nothing fail a stage once the
# project's own constraints are in use.
strict_sdc = $(if $(filter constraints/%,$(SDC_$(1))),1,0)
QUAD_VIEWS := $(B)/quad/abstract
MACROS_quad := fakeram7_256x32 fakeram_256x128
MACROS_top := fakeram7_2048x39
MACRO_LIBS_quad := $(foreach m,$(MACROS_quad),$(LIB_DIR)/$(m).lib)
MACRO_LIBS_top := $(foreach m,$(MACROS_top),$(LIB_DIR)/$(m).lib) $(QUAD_VIEWS)/hdrf_quad_SS.lib
# The SRAM views are typical only and stand in at both corners.
FAST_MACRO_LIBS_quad := $(MACRO_LIBS_quad)
FAST_MACRO_LIBS_top := $(foreach m,$(MACROS_top),$(LIB_DIR)/$(m).lib) $(QUAD_VIEWS)/hdrf_quad_FF.lib
LEFS_quad := $(KIT_LEFS) $(foreach m,$(MACROS_quad),$(PLATFORM_DIR)/lef/$(m).lef)
LEFS_top := $(KIT_LEFS) $(foreach m,$(MACROS_top),$(PLATFORM_DIR)/lef/$(m).lef) $(QUAD_VIEWS)/hdrf_quad.lef

include tools/flow.mk

# Stage scripts, by level
STAGES_quad := floorplan macros pins pdn scan place cts grt route
STAGES_top := floorplan macros pins pdn scan place cts grt route
SCRIPT_floorplan = flow/$(1)/floorplan.tcl
SCRIPT_macros = flow/$(1)/macros.tcl
SCRIPT_pins = flow/$(1)/pins.tcl
SCRIPT_pdn = flow/$(1)/pdn.tcl
SCRIPT_scan = flow/common/scan.tcl
SCRIPT_place = flow/common/place.tcl
SCRIPT_cts = flow/common/cts.tcl
SCRIPT_grt = flow/common/grt.tcl
SCRIPT_route = flow/common/route.tcl

# From the clock tree on, hold is repaired with the fast corner loaded beside the slow one,
# and once the tree stands the constraints are read behind it.
FAST_STAGES := cts grt route
TREE_STAGES := grt route

# What every stage session gets from make
stage_env = FLOW_DIR=flow LEVEL=$(1) DESIGN=$(DESIGN_$(1)) RESULTS=$(B)/$(1) STAGE=$(2) \
  STAGE_INPUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(4) LIB_FILES="$(5)" \
  LEF_FILES="$(LEFS_$(1))" DONT_USE="$(DONT_USE)" STRICT_SDC=$(call strict_sdc,$(1)) \
  FAST_LIB_FILES="$(if $(filter $(2),$(FAST_STAGES)),$(LIBS_FF) $(FAST_MACRO_LIBS_$(1)))" \
  CLOCK_TREE_BUILT=$(if $(filter $(2),$(TREE_STAGES)),1,0)

# Content stamps. A .sum holds the hash of a stage's inputs, with the hash of the stage
# before it, and is rewritten only when that changes, so make sees content, not dates.
FORCE:
define update_sum
	@mkdir -p $(dir $(1))
	@{ for f in $(2); do test -f $$f || { echo "missing input: $$f" >&2; exit 1; }; done; \
	   sha256sum $(2); echo "$(3)"; } | sha256sum | cut -d' ' -f1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# The hand-off script runs after the flow and is no input of its stages.
COMMON_TCL := $(sort $(filter-out flow/common/handoff.tcl,$(wildcard flow/common/*.tcl)))
SETTINGS_quad := flow/top/settings.tcl flow/quad/settings.tcl
SETTINGS_top := flow/top/settings.tcl
# scripts that one level's stage sources beyond its own
STAGE_INPUTS_top_place := flow/top/port_registers.tcl
STAGE_INPUTS_top_grt := flow/top/port_registers.tcl
STAGE_INPUTS_top_route := flow/top/port_registers.tcl
STAGE_INPUTS_top_cts := flow/top/clock_trunk.tcl

# Synthesis
$(B)/quad/synth.sum: FORCE
	$(call update_sum,$@,$(RTL_FILES) $(QUAD_SDC) tools/synth.tcl tools/flow.mk Makefile,$(DONT_USE))
$(B)/top/synth.sum: FORCE $(B)/quad/abstract.sum
	$(call update_sum,$@,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl tools/flow.mk Makefile $(B)/quad/abstract.sum,$(DONT_USE))

$(B)/quad/synth.done: $(B)/quad/synth.sum
	$(call run_synth,quad)
	@touch $@
$(B)/top/synth.done: $(B)/top/synth.sum | $(B)/quad/abstract.done
	$(call run_synth,top)
	@touch $@

# Layout stages: $(1) level, $(2) stage, $(3) stage before, $(4) its database
define layout_stage
$(B)/$(1)/$(2).sum: FORCE $(B)/$(1)/$(3).sum
	$$(call update_sum,$$@,$(B)/$(1)/$(3).sum $(call SCRIPT_$(2),$(1)) $(STAGE_INPUTS_$(1)_$(2)) $(COMMON_TCL) $(SETTINGS_$(1)) $(SDC_$(1)) tools/flow.mk $(PNR_HOOKS),$(DONT_USE))
$(B)/$(1)/$(2).done: $(B)/$(1)/$(2).sum | $(B)/$(1)/$(3).done
	$$(call run_pnr,$(1),$(call SCRIPT_$(2),$(1)),$(2),$$(call stage_env,$(1),$(2),$(4),$(SDC_$(1)),$(LIBS_SS) $(MACRO_LIBS_$(1))))
	@touch $$@
endef

$(eval $(call layout_stage,quad,floorplan,synth,$(B)/quad/synth/hdrf_quad.v))
$(eval $(call layout_stage,top,floorplan,synth,$(B)/top/synth/hdrf_top.v))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),macros,floorplan,$(B)/$(level)/floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),pins,macros,$(B)/$(level)/macros.odb)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),pdn,pins,$(B)/$(level)/pins.odb)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),scan,pdn,$(B)/$(level)/pdn.odb)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),place,scan,$(B)/$(level)/scan.odb)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),cts,place,$(B)/$(level)/place.odb)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),grt,cts,$(B)/$(level)/cts.odb)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),route,grt,$(B)/$(level)/grt.odb)))

# Partition abstract: the LEF, and one timing view a corner, each in a session of its own
# with only that corner's libraries. The views are written from constraints without the
# driving cells, which would count the slow library into every arc, and without the scan_en
# case analysis, so that the gated scan outputs keep their arcs for the top's shift mode.
# The views come from the latest stage that the partition has passed, so that the top's tree
# is balanced against the partition's own.
QUAD_ABSTRACT_STAGE ?= route
ABSTRACT_FROM := $(B)/quad/$(QUAD_ABSTRACT_STAGE)
ABSTRACT_TREE := $(if $(filter $(QUAD_ABSTRACT_STAGE),cts grt route),1,0)
ABSTRACT_PARASITICS := $(if $(filter $(QUAD_ABSTRACT_STAGE),route),extraction,$(if $(filter $(QUAD_ABSTRACT_STAGE),grt),global_routing,placement))
CORNERS := SS TT FF
$(B)/quad/abstract.sum: FORCE $(ABSTRACT_FROM).sum
	$(call update_sum,$@,$(ABSTRACT_FROM).sum flow/quad/abstract_lef.tcl flow/quad/timing_view.tcl $(COMMON_TCL) $(QUAD_SDC) tools/flow.mk $(PNR_HOOKS))
$(B)/quad/abstract.done: $(B)/quad/abstract.sum | $(ABSTRACT_FROM).done
	@mkdir -p $(QUAD_VIEWS)
	@grep -v -E '^\s*(set_driving_cell|set_case_analysis 0 \[get_ports scan_en\])' $(QUAD_SDC) > $(QUAD_VIEWS)/views.sdc
	$(call run_pnr,quad,flow/quad/abstract_lef.tcl,abstract_lef,$(call stage_env,quad,abstract,$(ABSTRACT_FROM).odb,$(QUAD_SDC),$(LIBS_SS) $(MACRO_LIBS_quad)) $(abstract_env))
	$(call run_pnr,quad,flow/quad/timing_view.tcl,view_SS,CORNER=SS $(call view_env,SS))
	$(call run_pnr,quad,flow/quad/timing_view.tcl,view_TT,CORNER=TT $(call view_env,TT))
	$(call run_pnr,quad,flow/quad/timing_view.tcl,view_FF,CORNER=FF $(call view_env,FF))
	@touch $@
abstract_env = CLOCK_TREE_BUILT=$(ABSTRACT_TREE) PARASITICS=$(ABSTRACT_PARASITICS)
view_env = $(call stage_env,quad,abstract,$(ABSTRACT_FROM).odb,$(QUAD_VIEWS)/views.sdc,$(LIBS_$(1)) $(MACRO_LIBS_quad)) $(abstract_env)

# Targets
.PHONY: synth floorplan place cts grt route abstract ci-flow images check-floorplan check-floorplan-quad check-floorplan-top clean-flow
synth: $(B)/quad/synth.done $(B)/top/synth.done
floorplan: $(B)/quad/pdn.done $(B)/top/pdn.done
place: $(B)/quad/place.done $(B)/top/place.done
cts: $(B)/quad/cts.done $(B)/top/cts.done
grt: $(B)/quad/grt.done $(B)/top/grt.done
route: $(B)/quad/route.done $(B)/top/route.done
abstract: $(B)/quad/abstract.done
$(foreach level,$(LEVELS),$(foreach stage,synth $(STAGES_$(level)),\
  $(eval .PHONY: $(level)-$(stage))$(eval $(level)-$(stage): $(B)/$(level)/$(stage).done)))
quad-abstract: $(B)/quad/abstract.done
.PHONY: quad-abstract

ci-flow: route check-floorplan

# Pictures of the placed and routed levels, from the open tools
images: $(foreach level,$(LEVELS),$(B)/$(level)/place.png $(B)/$(level)/route.png)
$(B)/%.png: $(B)/%.done flow/common/image.tcl
	@LEF_FILES="$(LEFS_$(firstword $(subst /, ,$*)))" DEF_FILE=$(B)/$*.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/common/image.tcl > $(B)/$*_image.log 2>&1

# Floorplan and scan targets held against the placed levels: $(1) level, $(2) placed DEF,
# $(3) chain list
floorplan_check = LEVEL=$(1) FLOW_DIR=flow LEF_FILES="$(LEFS_$(1))" FLOORPLAN_DEF=$(B)/$(1)/pdn.def \
  PLACED_DEF=$(2) CHAINS=$(3) openroad -exit -no_splash scripts/check_floorplan.tcl
check-floorplan: check-floorplan-quad check-floorplan-top
define check_rule
check-floorplan-$(1): $(B)/$(1)/place.done
	@echo "floorplan check of $(1)"
	@$(call floorplan_check,$(1),$(B)/$(1)/place.def,$(B)/$(1)/scan_chains.txt) > $(B)/$(1)/logs/check_floorplan.log 2>&1 \
	  && status=0 || status=$$$$?; grep -E "^(PASS|FAIL)|floorplan check" $(B)/$(1)/logs/check_floorplan.log \
	    | tee $(B)/$(1)/reports/check_floorplan.rpt; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call check_rule,$(level))))

# Spare flops stand on no chain. The partition's chain list with one put on chain 0 must fail
# the floorplan check, the scan description and the scan bench, and its placement with one
# under another name must fail the floorplan check.
.PHONY: spare-bad-inputs
spare-bad-inputs: $(B)/quad/place.done $(B)/quad/handoff/netlist.done
	@mkdir -p $(BAD)
	@spare=$$(grep -o -m1 -E 'spare_c[0-9]+r[0-9]+_flop_core_clk' $(B)/quad/place.def); \
	test -n "$$spare" || { echo "no spare flop in $(B)/quad/place.def"; exit 1; }; \
	awk -v spare=$$spare '$$1 == "chain" && $$2 == 0 { $$6++; print; print spare " rise"; next } { print }' \
	  $(B)/quad/scan_chains.txt > $(BAD)/spare_on_chain.txt; \
	sed -E "s/\b$$spare\b/u_extra_flop/g" $(B)/quad/place.def > $(BAD)/extra_flop.def
	@$(call must_fail,$(call floorplan_check,quad,$(B)/quad/place.def,$(BAD)/spare_on_chain.txt),floorplan-spare,FAIL registers on chains .* spare spare_c[0-9]+r[0-9]+_flop_core_clk on a chain)
	@$(call must_fail,$(call floorplan_check,quad,$(BAD)/extra_flop.def,$(B)/quad/scan_chains.txt),floorplan-extra,FAIL registers on chains .* u_extra_flop off the chains)
	@$(call must_fail,python3 scripts/scan_description.py --chains $(BAD)/spare_on_chain.txt --design hdrf_quad \
	  --out-dir $(BAD)/scan_description,scan-description,spare flop spare_c[0-9]+r[0-9]+_flop_core_clk on a chain)
	@$(call must_fail,python3 scripts/scan_shift.py bench --design designs/hdrf_quad.json --netlist $(B)/quad/handoff/hdrf_quad.v \
	  --chains $(BAD)/spare_on_chain.txt --out $(BAD)/scan_bench,scan-bench,spare flop spare_c[0-9]+r[0-9]+_flop_core_clk on a chain)
	@rm -f $(BAD)/extra_flop.def

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(B)/$(level))

# The test command and the whole sign-off run
include ci.mk
include tools/netlist_checks.mk
include tools/flat_checks.mk
include eco/eco.mk
