# Partition pins on M5: the sensor port centred on the south edge, the rest on the north edge

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/quad/settings.tcl

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_width / 2.0}]

# M5 tracks start at 12 nm and repeat every 48 nm
proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc ports_like {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# sensor port, rx_clk on the middle track
set data [ports_like rx_data*]
set half [expr {[llength $data] / 2}]
set tags [ports_like rx_tag*]
set sensor [concat [lrange $data 0 [expr {$half - 1}]] [lindex $tags 0] rx_clk \
  [lrange $tags 1 end] [lrange $data $half end] rx_rst_n]
set clock_index [lsearch $sensor rx_clk]
set middle_track [on_track $middle]
for {set index 0} {$index < [llength $sensor]} {incr index} {
  set x [on_track [expr {$middle_track + ($index - $clock_index) * $sensor_pin_pitch}]]
  place_pin -pin_name [lindex $sensor $index] -layer $pin_layer -location [list $x 0] -force_to_die_boundary
}

# North edge: core_clk in the middle, the outputs to the top's AXI registers west of it, and
# the links to the centre column east of it, where P0 and P1 face the estimator.
set axis [concat [ports_like axis_tdata*] axis_tvalid axis_tlast axis_tuser axis_tready]
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $sensor $name] < 0 && [lsearch -exact $axis $name] < 0 && $name ne "core_clk"
      && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend others $name
  }
}
set others [lsort -dictionary $others]

set room [expr {$middle - 2.0}]
set pitch [expr {min($north_pin_pitch_max, $room / max([llength $axis], [llength $others]))}]
set pitch [expr {max(0.096, floor($pitch / 0.048) * 0.048)}]

place_pin -pin_name core_clk -layer $pin_layer -location [list $middle_track $die_height] -force_to_die_boundary
set count [llength $axis]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$middle_track - ($count - $index) * $pitch}]
  place_pin -pin_name [lindex $axis $index] -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
}
set count [llength $others]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$middle_track + ($index + 1) * $pitch}]
  place_pin -pin_name [lindex $others $index] -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
}

source $::env(FLOW_DIR)/common/save.tcl
