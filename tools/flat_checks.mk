# Flat checks across the hierarchy, included by the Makefile after tools/flow.mk. The layout
# tool times the flat chip in about a minute and a half and 4 GB, where OpenSTA's sta takes
# several times as long.

FLAT_TOOL := laypnr
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1800
CHECKS := $(B)/checks
FLAT_PARTITIONS := u_quad0 u_quad1 u_quad2 u_quad3
FLAT_SDC_DIR ?= constraints
# Each mode's constraints of the flat chip; a grade names its own func file
FLAT_SDC_func ?= $(FLAT_SDC_DIR)/hdrf_top.func.sdc
FLAT_SDC_shift ?= $(FLAT_SDC_DIR)/hdrf_top.shift.sdc
FLAT_SRAM_LIBS := $(sort $(foreach m,$(MACROS_quad) $(MACROS_top),$(LIB_DIR)/$(m).lib))

# Inputs: each level's whole sign-off run, or with FLAT_FROM=flow the flow's routed files,
# whose one extraction stands in at both corners
FLAT_QUAD_RUN ?= $(B)/signoff/hdrf_quad
FLAT_TOP_RUN ?= $(B)/signoff/hdrf_top
ifeq ($(FLAT_FROM),flow)
  FLAT_QUAD_NETLIST ?= $(CHECKS)/flow/hdrf_quad.v
  FLAT_TOP_NETLIST ?= $(CHECKS)/flow/hdrf_top.v
  FLAT_QUAD_SPEF_SS ?= $(B)/quad/route.spef
  FLAT_QUAD_SPEF_FF ?= $(B)/quad/route.spef
  FLAT_TOP_SPEF_SS ?= $(B)/top/route.spef
  FLAT_TOP_SPEF_FF ?= $(B)/top/route.spef
  FLAT_QUAD_DEF ?= $(B)/quad/route.def
  FLAT_TOP_DEF ?= $(B)/top/route.def
else
  FLAT_QUAD_NETLIST ?= $(FLAT_QUAD_RUN)/layout/final.v
  FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
  FLAT_QUAD_SPEF_SS ?= $(FLAT_QUAD_RUN)/parasitics/SS.spef
  FLAT_QUAD_SPEF_FF ?= $(FLAT_QUAD_RUN)/parasitics/FF.spef
  FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
  FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
  FLAT_QUAD_DEF ?= $(FLAT_QUAD_RUN)/layout/final.def
  FLAT_TOP_DEF ?= $(FLAT_TOP_RUN)/layout/final.def
endif
FLAT_QUAD_PLACED ?= $(B)/quad/place.def
FLAT_TOP_PLACED ?= $(B)/top/place.def
FLAT_QUAD_SYNTH ?= $(B)/quad/synth/hdrf_quad.v
FLAT_TOP_SYNTH ?= $(B)/top/synth/hdrf_top.v
FLAT_QUAD_REPORT ?= $(FLAT_QUAD_RUN)/report.json
FLAT_TOP_REPORT ?= $(FLAT_TOP_RUN)/report.json

flat_env = REPORT_DIR=$(CHECKS) PARTITIONS="$(FLAT_PARTITIONS)" \
  LIBS_SS="$(LIBS_SS) $(FLAT_SRAM_LIBS)" LIBS_FF="$(LIBS_FF) $(FLAT_SRAM_LIBS)" \
  QUAD_NETLIST=$(FLAT_QUAD_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  QUAD_SPEF_SS=$(FLAT_QUAD_SPEF_SS) QUAD_SPEF_FF=$(FLAT_QUAD_SPEF_FF) \
  TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF)

# Limits the checks may be given on the command line, to tighten them only
FLAT_LIMITS := MIN_SLACK SPREAD_LIMIT CORE_INSERTION_LIMIT CORE_SKEW_LIMIT RX_INSERTION_LIMIT \
  RX_SKEW_LIMIT SLVT_LIMIT CHANNEL_LIMIT UTILIZATION_TOLERANCE IR_LIMIT
limit_env = $(foreach name,$(FLAT_LIMITS),$(if $($(name)),$(name)=$($(name))))

# One check in the layout tool. $(1) is the report's name, $(2) the script, $(3) its
# environment. The check fails on its own FAIL line, on no verdict at all, and on a
# constraint that names something the flat design lacks.
define run_flat
	@mkdir -p $(CHECKS)
	@$(3) $(limit_env) timeout $(FLAT_TIMEOUT) $(FLAT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) $(2) \
	  > $(CHECKS)/$(1).log 2>&1 && status=0 || status=$$?; \
	if grep -E "$(SDC_MISS_PATTERN)" $(CHECKS)/$(1).log; then \
	  echo "FAIL $(1): constraints name objects that the flat design lacks"; status=1; fi; \
	grep -E "^(PASS|FAIL) " $(CHECKS)/$(1).log || { tail -5 $(CHECKS)/$(1).log; status=2; }; \
	if [ $$status -eq 0 ] && ! grep -q -x "PASS $(1)" $(CHECKS)/$(1).log; then \
	  echo "FAIL $(1): no verdict (exit $$status)"; status=2; fi; \
	exit $$status
endef

.PHONY: flat-checks flat-timing flat-timing-func flat-timing-shift port-capture clock-trees \
  slvt-share floorplan-figures floorplan-quad floorplan-top ir-sum flat-bad-inputs

FLAT_CHECKS := flat-timing-func flat-timing-shift port-capture clock-trees slvt-share \
  floorplan-quad floorplan-top ir-sum
FLAT_REPORTS := flat_timing_func flat_timing_shift port_capture clock_tree slvt floorplan_quad \
  floorplan_top ir_sum

# Every check, one after another so that two flat designs are never loaded at once
flat-checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(FLAT_CHECKS) && status=0 || status=$$?; \
	echo "flat checks:"; for report in $(FLAT_REPORTS); do \
	  if [ -f $(CHECKS)/$$report.rpt ]; then tail -1 $(CHECKS)/$$report.rpt; else echo "FAIL $$report: no report"; fi; \
	done; exit $$status

flat-timing: flat-timing-func flat-timing-shift

flat-timing-func flat-timing-shift: flat-timing-%: $(if $(filter flow,$(FLAT_FROM)),$(FLAT_QUAD_NETLIST) $(FLAT_TOP_NETLIST))
	$(call run_flat,flat_timing_$*,scripts/flat_timing.tcl,$(flat_env) MODE=$* SDC=$(FLAT_SDC_$*))

port-capture: $(if $(filter flow,$(FLAT_FROM)),$(FLAT_QUAD_NETLIST) $(FLAT_TOP_NETLIST))
	$(call run_flat,port_capture,scripts/port_capture.tcl,$(flat_env) SDC=$(FLAT_SDC_func))

clock-trees: $(if $(filter flow,$(FLAT_FROM)),$(FLAT_QUAD_NETLIST) $(FLAT_TOP_NETLIST))
	$(call run_flat,clock_tree,scripts/clock_tree.tcl,$(flat_env) SDC=$(FLAT_SDC_func))

slvt-share: $(if $(filter flow,$(FLAT_FROM)),$(FLAT_QUAD_NETLIST) $(FLAT_TOP_NETLIST))
	$(call run_flat,slvt,scripts/slvt.tcl,$(flat_env))

floorplan-figures: floorplan-quad floorplan-top

floorplan-quad:
	$(call run_flat,floorplan_quad,scripts/flat_floorplan.tcl,REPORT_DIR=$(CHECKS) LEVEL=quad DESIGN=hdrf_quad \
	  LEF_FILES="$(LEFS_quad)" SYNTH_NETLIST=$(FLAT_QUAD_SYNTH) PLACED_DEF=$(FLAT_QUAD_PLACED) ROUTED_DEF=$(FLAT_QUAD_DEF))

floorplan-top:
	$(call run_flat,floorplan_top,scripts/flat_floorplan.tcl,REPORT_DIR=$(CHECKS) LEVEL=top DESIGN=hdrf_top \
	  LEF_FILES="$(LEFS_top)" SYNTH_NETLIST=$(FLAT_TOP_SYNTH) PLACED_DEF=$(FLAT_TOP_PLACED) ROUTED_DEF=$(FLAT_TOP_DEF) \
	  PARTITIONS="$(FLAT_PARTITIONS)" PARTITION_MASTER=hdrf_quad)

ir-sum:
	@mkdir -p $(CHECKS)
	@$(limit_env) python3 scripts/ir_sum.py --partition $(FLAT_QUAD_REPORT) --top $(FLAT_TOP_REPORT) \
	  --report $(CHECKS)/ir_sum.rpt

# Netlists of the flow's routed databases, for FLAT_FROM=flow
$(CHECKS)/flow/hdrf_quad.v: $(B)/quad/route.done scripts/flat_netlist.tcl
	@mkdir -p $(dir $@)
	@DATABASE=$(B)/quad/route.odb NETLIST=$@ $(FLAT_TOOL) -exit -no_splash scripts/flat_netlist.tcl > $@.log 2>&1

$(CHECKS)/flow/hdrf_top.v: $(B)/top/route.done scripts/flat_netlist.tcl
	@mkdir -p $(dir $@)
	@DATABASE=$(B)/top/route.odb NETLIST=$@ $(FLAT_TOOL) -exit -no_splash scripts/flat_netlist.tcl > $@.log 2>&1

# Each check on a bad input, which it must fail
flat-bad-inputs:
	@FLAT_QUAD_SPEF_FF=$(FLAT_QUAD_SPEF_FF) FLAT_TOP_DEF=$(FLAT_TOP_DEF) bash tests/cases/flat_bad_inputs.sh
