# Global routing, with setup and hold repaired on the routes' parasitics at both corners.
# Detailed routing follows only from a route without overflow and with timing nearly met.

set constraints_later 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/common/report_timing.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

proc route_globally {reports} {
  with_output_to_variable text {
    global_route -allow_congestion -verbose -congestion_report_file $reports/grt_congestion.rpt
  }
  puts $text
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+) / +(\d+) / +(\d+)} $text -> horizontal vertical overflow]} {
    error "no congestion report from global routing"
  }
  return $overflow
}

route_globally $reports
estimate_parasitics -global_routing
read_constraints
repair_timing -setup_margin 0 -hold_margin $hold_margin
if {[info exists port_register_count]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/port_registers.tcl
  join_tready_branches $port_hold_margin
  pad_tready_hold $port_hold_margin $port_hold_setup_floor $port_hold_buffers
}
detailed_placement
check_placement

# routes again over the repaired cells
set overflow [route_globally $reports]
estimate_parasitics -global_routing
report_stage_timing grt $reports 1
report_design_area > $reports/grt_area.rpt
report_check_types -violators > $reports/grt_limits.rpt

source $::env(FLOW_DIR)/common/save.tcl

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [open $reports/grt_summary.rpt w]
puts $summary [format "overflow            %8d" $overflow]
puts $summary [format "worst setup slack   %8.1f ps (at least %.0f for detailed routing)" $setup $route_min_setup]
puts $summary [format "worst hold slack    %8.1f ps (at least %.0f)" $hold $route_min_hold]
close $summary
puts [exec cat $reports/grt_summary.rpt]
if {$overflow > 0 || $setup < $route_min_setup || $hold < $route_min_hold} {
  error "global routing leaves overflow or timing that detailed routing should not start from"
}
