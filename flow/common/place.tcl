# Timing-driven placement at the slow corner. The chains are stitched by location after
# the first pass, and the second pass takes their wires into account.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/common/stitch.tcl
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report_place.tcl

source $::env(FLOW_DIR)/common/save.tcl

# With the project's constraints every endpoint must be timed.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
puts $setup_check
if {$::env(STRICT_SDC) && [regexp {([0-9]+) unconstrained endpoint} $setup_check -> count]} {
  error "$count unconstrained endpoints"
}
