# Timing-driven placement at the slow corner. The chains are stitched by location after
# the first pass, and the second pass takes their wires into account.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

# A clock that gets no tree at this level is final already, and the timer takes the block
# views' own tree off an ideal clock, so such clocks are timed as propagated from here on.
if {[llength $clock_skip_nets] > 0} {
  set_propagated_clock [get_ports $clock_skip_nets]
}

global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/common/stitch.tcl
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# The placer repairs timing only before legalization, so the late paths are repaired
# once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report_place.tcl
source $::env(FLOW_DIR)/common/report_timing.tcl
report_stage_timing place $reports

source $::env(FLOW_DIR)/common/save.tcl

# With the project's constraints every endpoint must be timed.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
puts $setup_check
if {$::env(STRICT_SDC) && [regexp {([0-9]+) unconstrained endpoint} $setup_check -> count]} {
  error "$count unconstrained endpoints"
}
