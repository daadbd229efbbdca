# Partitions in the south columns, estimator RAMs in the centre column above the keep-out

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/placing.tcl

# Partition N takes sensor port N, found from its rx_clk pin.
foreach inst [macros_of hdrf_quad] {
  set port ""
  foreach bterm [[[$inst findITerm rx_clk] getNet] getBTerms] {
    regexp {^rx_clk([0-9]+)$} [$bterm getName] -> port
  }
  if {$port eq ""} {
    error "partition [$inst getName] has no sensor clock port"
  }
  set partition($port) $inst
}
if {[array size partition] != 4} {
  error "expected partitions on ports 0 to 3"
}

lassign [core_box] core_left core_bottom core_right core_top
lassign [size_of $partition(0)] partition_width partition_height
set keepout_box [[lindex [$block getBlockages] 0] getBBox]
set keepout_left [expr {[$keepout_box xMin] / double($dbu)}]
set keepout_right [expr {[$keepout_box xMax] / double($dbu)}]
set keepout_top [expr {[$keepout_box yMax] / double($dbu)}]

# P0 and P1 west of the keep-out, P2 and P3 mirrored east of it, each a channel from its
# neighbour, all on the sensor band. A mirrored partition's M5 pins fall half a track off unless its corner sits
# half a track off the grid, so P2 and P3 are shifted by 24 nm.
proc on_m5 {x direction} {
  return [expr {($direction eq "down" ? floor($x / 0.048) : ceil($x / 0.048)) * 0.048}]
}
set x1 [on_m5 [expr {$keepout_left - $partition_channel - $partition_width}] down]
set x0 [expr {$x1 - $partition_channel - $partition_width}]
set x2 [expr {[on_m5 [expr {$keepout_right + $partition_channel}] up] + 0.024}]
set x3 [expr {$x2 + $partition_width + $partition_channel}]
if {$x0 < $core_left || $x3 + $partition_width > $core_right} {
  error "the partitions do not fit in their columns"
}
set partition_y [expr {$core_bottom + $sensor_band}]
place_fixed $partition(0) $x0 $partition_y R0
place_fixed $partition(1) $x1 $partition_y R0
place_fixed $partition(2) $x2 $partition_y MY
place_fixed $partition(3) $x3 $partition_y MY

# Estimator RAMs upright in two facing pairs, their tops level with the partitions' north
# edge, so that the north strip stays free for the top's east-west wiring
set rams [macros_of fakeram7_2048x39]
if {[llength $rams] != 4} {
  error "expected 4 estimator RAMs, found [llength $rams]"
}
lassign [size_of [lindex $rams 0]] ram_width ram_height
set ram_y [expr {floor(($partition_y + $partition_height - $ram_height) / 2.16) * 2.16}]
if {$ram_y < $keepout_top + 2 * $macro_halo} {
  error "the estimator RAMs do not fit above the keep-out"
}
set half [expr {($keepout_right - $keepout_left) / 2.0}]
for {set pair 0} {$pair < 2} {incr pair} {
  set left [expr {$keepout_left + $pair * $half}]
  place_fixed [lindex $rams [expr {2 * $pair}]] [snap_x [expr {$left + $macro_halo}]] $ram_y MY
  place_fixed [lindex $rams [expr {2 * $pair + 1}]] \
    [snap_x [expr {$left + $half - $macro_halo - $ram_width}]] $ram_y R0
}

source $::env(FLOW_DIR)/common/channels.tcl
source $::env(FLOW_DIR)/common/taps.tcl

source $::env(FLOW_DIR)/common/save.tcl
