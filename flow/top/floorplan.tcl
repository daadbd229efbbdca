# Top outline, frozen at RTL freeze: five columns across the south edge, the TSV keep-out in the middle one

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl

# partition size from its abstract, and the top's own area
set cell_area 0.0
set ram_footprint 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getName] eq "hdrf_quad"} {
    incr partitions
    set partition_width $width
    set partition_height $height
  } elseif {[$master isBlock]} {
    set ram_footprint [expr {$ram_footprint + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$partitions != 4} {
  error "expected 4 partitions, found $partitions"
}

# Each column holds one partition and one channel; P0's west edge is on the core edge.
# The height follows from the aspect, unless the partition and the north strip need more.
set die_width [expr {5.0 * ($partition_width + $partition_channel) + 2.5 * $top_margin}]
set die_height [expr {max($die_width / $top_aspect, $partition_height + $sensor_band + 2 * $top_margin + $north_strip)}]

# Free area: the core less partitions, keep-out, RAMs and the channels around partitions.
# Where the top's own logic needs more than that at the target, the outline grows.
proc free_area {die_width die_height} {
  upvar #0 top_margin margin partition_width pw partition_height ph partition_channel channel \
    keepout_width_share kw keepout_height_share kh ram_footprint rams
  set core [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
  set partitions [expr {4 * ($pw + $channel) * $ph}]
  set keepout [expr {$kw * $die_width * ($kh * $die_height - $margin)}]
  return [expr {$core - $partitions - $keepout - $rams}]
}
while {$cell_area / [free_area $die_width $die_height] > $top_utilization} {
  set die_width [expr {$die_width + 1.0}]
  set die_height [expr {$die_width / $top_aspect}]
}
set derived_width [expr {ceil($die_width / 0.432) * 0.432}]
set derived_height [expr {ceil($die_height / 2.16) * 2.16}]

# Frozen outline
# The die and core were fixed at RTL freeze (43d5a5e) from the derivation above and are
# part of the contract with chip integration. The derivation still runs and warns when the
# area would need a larger die.
set frozen_die {0 0 696.816 317.520}
set frozen_core {2.160 2.160 694.656 315.360}
lassign $frozen_die - - die_width die_height
if {$derived_width > $die_width + 1e-6 || $derived_height > $die_height + 1e-6} {
  puts [format "WARNING: the partitions and the top's area ask for a %.3f x %.3f um die, above the frozen %.3f x %.3f um" \
    $derived_width $derived_height $die_width $die_height]
}
initialize_floorplan -die_area $frozen_die -core_area $frozen_core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# TSV keep-out, centred on the south edge: no cells and no wires on any layer
set keepout_left [expr {round(($die_width * (1.0 - $keepout_width_share) / 2.0) / 0.054) * 0.054}]
set keepout_right [expr {round(($die_width * (1.0 + $keepout_width_share) / 2.0) / 0.054) * 0.054}]
set keepout_top [expr {round($die_height * $keepout_height_share / 0.27) * 0.27}]
set keepout {}
foreach value [list $keepout_left 0 $keepout_right $keepout_top] {
  lappend keepout [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# derivation, for the run record
set free [free_area $die_width $die_height]
set report [open $reports/outline.rpt w]
puts $report [format "partition                 %10.3f x %.3f um" $partition_width $partition_height]
puts $report [format "top cell area             %10.1f um2" $cell_area]
puts $report [format "RAMs with halos           %10.1f um2" $ram_footprint]
puts $report [format "derived die               %10.3f x %.3f um" $derived_width $derived_height]
puts $report [format "die (frozen)              %10.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "keep-out                  %10.3f to %.3f um, up to %.3f um" $keepout_left $keepout_right $keepout_top]
puts $report [format "sensor band               %10.3f um" $sensor_band]
puts $report [format "north strip               %10.3f um" [expr {$die_height - 2 * $top_margin - $sensor_band - $partition_height}]]
puts $report [format "free area                 %10.1f um2" $free]
puts $report [format "planned utilization       %10.1f %%" [expr {100 * $cell_area / $free}]]
close $report

source $::env(FLOW_DIR)/common/save.tcl
