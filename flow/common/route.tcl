# Detailed routing, then timing on extracted wires at both corners

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/common/report_timing.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing route $reports 1
report_design_area > $reports/route_area.rpt
report_check_types -violators > $reports/route_limits.rpt

source $::env(FLOW_DIR)/common/save.tcl

set summary [open $reports/route_summary.rpt w]
puts $summary [format "routing violations  %8d" $violations]
puts $summary [format "antenna violations  %8d" $antennas]
puts $summary [format "worst setup slack   %8.1f ps" [sta::worst_slack -max]]
puts $summary [format "worst hold slack    %8.1f ps" [sta::worst_slack -min]]
close $summary
puts [exec cat $reports/route_summary.rpt]
if {$violations > 0 || $antennas > 0} {
  error "detailed routing left $violations violations and $antennas antenna violations"
}
