# Synthesis, place and route commands, included by the Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PNR_HOOKS := tools/pnr_hooks.tcl

# One synthesis run. $(1) is the level.
define run_synth
	@mkdir -p $(B)/$(1)/synth $(B)/$(1)/logs
	@echo "synthesis of $(1)"
	@DESIGN=$(DESIGN_$(1)) SYNTH_DIR=$(B)/$(1)/synth RTL_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(SDC_$(1)) SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	SYNTH_DONT_USE="$(DONT_USE)" NUM_THREADS=$(NUM_THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(B)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(B)/$(1)/logs/synth.log; exit 1; }
	@grep -h -E "^Note: \[FLOW-040\]" $(B)/$(1)/logs/synth.log
	@if [ "$(call strict_sdc,$(1))" = 1 ] && grep -E "\[SDC-002\]" $(B)/$(1)/logs/synth.log; then \
	  echo "a constraint failed or matched nothing in synthesis"; exit 1; fi
endef

# One stage script in the layout tool. $(1) is the level, $(2) the script in flow/, $(3) the
# log's name, $(4) the session's environment. The session ends on any Tcl error, and the log
# is searched for constraints that matched nothing.
define run_pnr
	@mkdir -p $(B)/$(1)/logs $(B)/$(1)/reports
	@echo "$(3) of $(1)"
	@$(4) PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit -no_splash -threads $(NUM_THREADS) \
	  -log $(B)/$(1)/logs/$(3).log $(2) > /dev/null 2>&1 \
	  || { tail -30 $(B)/$(1)/logs/$(3).log; exit 1; }
	$(call sdc_gate,$(B)/$(1)/logs/$(3).log,$(call strict_sdc,$(1)))
endef

# A scratch session on one script, whose output goes to standard output and whose status is
# the script's: $(1) the session's environment, $(2) the script
pnr_session = $(1) PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit -no_splash -threads $(NUM_THREADS) $(2)

# Warnings of the timer for objects that a constraint names and the design lacks, and for
# exceptions left empty by that
SDC_MISS_PATTERN := \[WARNING STA-[0-9]+\] .*( not found\.| does nothing)

define sdc_gate
	@if [ "$(2)" = 1 ] && grep -E "$(SDC_MISS_PATTERN)" $(1); then \
	  echo "constraints name objects that the design lacks"; exit 1; fi
endef
