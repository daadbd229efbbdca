# One timing view of the partition, in a session with only this corner's libraries loaded.
# The views carry no derate: the top applies its own.

source $::env(FLOW_DIR)/common/open.tcl
unset_timing_derate

switch $::env(PARASITICS) {
  extraction {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS)/abstract/$::env(DESIGN)_$::env(CORNER).spef
    read_spef $::env(RESULTS)/abstract/$::env(DESIGN)_$::env(CORNER).spef
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}
set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(RESULTS)/abstract/$::env(DESIGN)_$corner.lib
