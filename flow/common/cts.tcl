# Clock trees, then setup and hold repair with the slow and fast corners loaded. The SRAMs
# leave the tree while it is built and each gets a buffer of its own on the tree, sized so
# that its clock pin leads its flops by about 30 ps. Hold buffers at its inputs do the rest.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off the tree
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# options of the layout tool's own come through its hook
set tree_options {}
if {[llength [info commands hook_cts_options]] > 0} {
  set tree_options [hook_cts_options]
}

# The top can run core_clk as a trunk of its own, with the tree builder below its taps.
if {[info exists clock_trunk] && $clock_trunk} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/clock_trunk.tcl
} else {
  if {[llength $clock_skip_nets] > 0} {
    set_cts_config -skip_nets $clock_skip_nets
  }
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options

  # SRAMs back on the tree, ahead of their flops
  estimate_parasitics -placement
  hang_srams $srams $sram_clock_lead $sram_clock_reach $sram_clock_buffers
  # Partition clock pins, hung so that the partitions' registers come out on the mean arrival
  # of the top's own, which the port budgets count from
  if {[info exists block_clock_pin]} {
    set block_target [expr {[own_register_mean $block_clock_pin] - [block_clock_latency $block_clock_pin] - $block_clock_lead}]
    balance_block_clocks $block_clock_pin $block_target $block_clock_reach $sram_clock_buffers
  }
}

# Constraints again with the tree and its wires in place, so that port budgets follow it
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

repair_timing -setup_margin 0 -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report_timing.tcl
report_stage_timing cts $reports 1
report_clock_tree cts $reports [lmap item $srams {lindex $item 0}]
report_design_area > $reports/cts_area.rpt
report_check_types -violators > $reports/cts_limits.rpt

source $::env(FLOW_DIR)/common/save.tcl
