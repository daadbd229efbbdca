# Detailed routing, one round of repair on the extracted wires, and timing at both corners

set constraints_later 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/common/report_timing.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The timer takes extracted wires through SPEF.
proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS)/route.spef
  read_spef $::env(RESULTS)/route.spef
}

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit
read_extraction
read_constraints

# repair as an ECO: the changed nets are routed again, the rest stay
global_route -start_incremental
if {[info exists block_clock_pin]} {
  set block_target [expr {[own_register_mean $block_clock_pin] - [block_clock_latency $block_clock_pin]}]
  tune_block_clocks $block_clock_pin $block_target $sram_clock_buffers
}
unset_case_analysis [get_ports $constant_inputs]
foreach pins $constant_pins {
  unset_case_analysis [get_pins $pins]
}
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $constant_inputs]
foreach pins $constant_pins {
  set_case_analysis 0 [get_pins $pins]
}
repair_timing -setup_margin $route_setup_margin -hold_margin $hold_margin
if {[info exists port_register_count]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/port_registers.tcl
  join_tready_branches $port_hold_margin
  pad_tready_hold $port_hold_margin $port_hold_setup_floor $port_hold_buffers
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

# Every free site is filled, so that each row's n-well runs unbroken between its taps.
# The fill of each threshold flavour matches its neighbours' implant.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement

read_extraction
if {[info exists port_register_count]} {
  slow_tready_paths $port_hold_margin $port_hold_setup_floor
}
report_stage_timing route $reports 1
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
report_clock_tree route $reports $srams
report_design_area > $reports/route_area.rpt
report_check_types -violators > $reports/route_limits.rpt

source $::env(FLOW_DIR)/common/save.tcl

# Gates of the routed level, each with its figures in the summary. Slack rows may come from
# another pending list through ROUTE_PENDING.
source $::env(FLOW_DIR)/common/route_checks.tcl
set pending signoff/pending
if {[info exists ::env(ROUTE_PENDING)]} {
  set pending $::env(ROUTE_PENDING)
}
set summary [open $reports/route_summary.rpt w]
puts $summary [format "routing violations  %8d" $violations]
puts $summary [format "antenna violations  %8d" $antennas]
puts $summary [format "worst setup slack   %8.1f ps" [sta::worst_slack -max]]
puts $summary [format "worst hold slack    %8.1f ps" [sta::worst_slack -min]]
set failures {}
if {$violations > 0 || $antennas > 0} {
  lappend failures "FAIL detailed routing left $violations violations and $antennas antenna violations"
}
lappend failures {*}[check_route_slack $summary $corners $pending]
lappend failures {*}[check_unrouted_nets $summary $block]
lappend failures {*}[check_supply_pins $summary $block]
close $summary
puts [exec cat $reports/route_summary.rpt]
if {[llength $failures] > 0} {
  puts [join $failures "\n"]
  error "the routed level fails [llength $failures] gates"
}
