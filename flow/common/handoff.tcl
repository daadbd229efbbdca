# Routed netlists, parasitics and clock arrivals for integration

source $::env(FLOW_DIR)/common/open.tcl

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN)
file mkdir $handoff

# parasitics
# The kit has one set of extraction rules, so every corner gets the same extraction. Each
# copy names its corner in a comment under the header line.
set raw $::env(RESULTS)/handoff_raw.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $raw
foreach corner {SS TT FF} {
  set in [open $raw r]
  set out [open $handoff/${design}_$corner.spef w]
  puts $out [gets $in]
  puts $out "// corner $corner: extracted with $::env(PLATFORM_DIR)/rcx_patterns.rules, the kit's only rule set"
  fcopy $in $out
  close $in
  close $out
}
file delete $raw
read_spef $handoff/${design}_SS.spef

# Cells without a signal pin (taps, fill, decaps) only make sense with the supplies, so
# they are left out of the logical netlist and kept in the one with supply pins.
set physical {}
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "left out of the logical netlist: [lsort $physical]"

# netlists
write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/$design.pg.v

# Mean clock arrivals at SS
# Each register counts at its own active edge. SRAMs, partitions and clock gates are no
# registers of the level, and a clock that reaches none of its registers counts from its pin.
# The mean is taken midway between early and late arrival, and the early and late means are
# kept too, because a reference register's arrival is derated like any other clock path.
set_propagated_clock [all_clocks]
set report [open $::env(RESULTS)/reports/handoff_arrivals.rpt w]
puts $report [format "%-10s %9s %9s %9s %9s %9s %9s %9s" clock registers mean early late rising min max]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise_time fall_time
  set falling {}
  foreach pin [all_registers -fall_clock $name -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
  set middle {}
  set early_times {}
  set late_times {}
  set rising {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
    if {$master in $blocks || [string match ICG* $master]} {
      continue
    }
    set edge [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no $edge arrival of $name at [get_full_name $pin]"
    }
    set edge_time [sta::time_sta_ui [expr {$edge eq "rise" ? $rise_time : $fall_time}]]
    lappend early_times [expr {$early - $edge_time}]
    lappend late_times [expr {$late - $edge_time}]
    lappend middle [expr {($early + $late) / 2.0 - $edge_time}]
    if {$edge eq "rise"} {
      lappend rising [lindex $middle end]
    }
  }
  if {[llength $middle] == 0} {
    puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9s %9s %9s" $name 0 0.0 0.0 0.0 - - -]
    continue
  }
  set count [llength $middle]
  puts $report [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $count \
    [expr {[tcl::mathop::+ {*}$middle] / $count}] [expr {[tcl::mathop::+ {*}$early_times] / $count}] \
    [expr {[tcl::mathop::+ {*}$late_times] / $count}] \
    [expr {[llength $rising] ? [tcl::mathop::+ {*}$rising] / [llength $rising] : 0.0}] \
    [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]]
}
close $report
puts [exec cat $::env(RESULTS)/reports/handoff_arrivals.rpt]
