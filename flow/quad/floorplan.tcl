# Partition outline, frozen at RTL freeze, and its derivation from the synthesized area

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/quad/settings.tcl

# synthesized area
set cell_area 0.0
set macro_count 0
set macro_footprint 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_footprint [expr {$macro_footprint + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    set macro_size([$master getName]) [list $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
if {$macro_count != 11} {
  error "expected 11 SRAMs in the partition, found $macro_count"
}
lassign $macro_size(fakeram7_256x32) bank_width bank_height
lassign $macro_size(fakeram_256x128) aligner_width aligner_height

# Core of the partition for a given die width. The top fixes the height: five columns of
# partition and channel across, the aspect, the north strip above the partitions and the
# sensor band below them.
proc partition_core {die_width} {
  upvar #0 top_margin top_margin partition_channel channel top_aspect aspect \
    north_strip strip sensor_band band core_margin margin
  set top_width [expr {5.0 * ($die_width + $channel) + 2.5 * $top_margin}]
  set die_height [expr {$top_width / $aspect - 2 * $top_margin - $strip - $band}]
  return [list [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]]
}

# Banks stand in four facing pairs across the core. A gap under the least channel gets a
# blockage, so it counts against the free area.
proc blocked_gaps {core_width} {
  upvar #0 bank_width bank_width bank_height bank_height pair_spacing pair_spacing \
    min_channel min_channel macro_halo halo
  set gap [expr {$core_width / 4.0 - 2 * $bank_width - $pair_spacing}]
  if {$gap >= $min_channel} {
    return 0.0
  }
  return [expr {4 * max(0.0, $gap - 2 * $halo) * $bank_height}]
}

set required_free [expr {$cell_area / $utilization}]
set low 20.0
set high 1000.0
for {set step 0} {$step < 60} {incr step} {
  set die_width [expr {($low + $high) / 2}]
  lassign [partition_core $die_width] core_width core_height
  set free [expr {$core_width * $core_height - $macro_footprint - [blocked_gaps $core_width]}]
  if {$free < $required_free} {
    set low $die_width
  } else {
    set high $die_width
  }
}
# Snapping the width to its grid changes the area, so the height is worked out again from
# the free area and snapped to the nearest step; the top's north strip takes up the rest.
set die_width [expr {round($high / $width_step) * $width_step}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {($required_free + $macro_footprint + [blocked_gaps $core_width]) / $core_width}]
set die_height [expr {round(($core_height + 2 * $core_margin) / $height_step) * $height_step}]

# least sizes: four bank pairs with room for their pin routes across, and the west aligner
# column up; where the area asks for less, we keep the least and give back the other side
set least_width [expr {4 * (2 * $bank_width + $pair_spacing + 2 * $macro_halo + 2.0) + 2 * $core_margin}]
set least_width [expr {ceil($least_width / $width_step) * $width_step}]
set column_height [expr {$south_band + $bank_height + 2 * $aligner_height + 6 * $macro_halo}]
set least_height [expr {ceil(($column_height + 2 * $core_margin) / $height_step) * $height_step}]

if {$die_height < $least_height} {
  set die_height $least_height
  set core_height [expr {$die_height - 2 * $core_margin}]
  set low 20.0
  set high 1000.0
  for {set step 0} {$step < 60} {incr step} {
    set trial [expr {($low + $high) / 2}]
    set core_width [expr {$trial - 2 * $core_margin}]
    set free [expr {$core_width * $core_height - $macro_footprint - [blocked_gaps $core_width]}]
    if {$free < $required_free} {
      set low $trial
    } else {
      set high $trial
    }
  }
  set die_width [expr {max($least_width, ceil($high / $width_step) * $width_step)}]
}

# Frozen outline
# The die and core were fixed at RTL freeze (43d5a5e) from the derivation above and are
# part of the contract with chip integration, so a later change can't move the outline or
# the pins. The derivation still runs and warns when the area would need a larger die.
set frozen_die {0 0 131.328 267.840}
set frozen_core {1.080 1.080 130.248 266.760}
set derived_width $die_width
set derived_height $die_height
lassign $frozen_die - - die_width die_height
if {$derived_width * $derived_height > $die_width * $die_height + 1e-6} {
  puts [format "WARNING: the synthesized area asks for a %.3f x %.3f um die, above the frozen %.3f x %.3f um" \
    $derived_width $derived_height $die_width $die_height]
}
initialize_floorplan -die_area $frozen_die -core_area $frozen_core -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# derivation, for the run record
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set free [expr {$core_width * $core_height - $macro_footprint - [blocked_gaps $core_width]}]
set report [open $reports/outline.rpt w]
puts $report [format "synthesized cell area     %10.1f um2" $cell_area]
puts $report [format "free area at %.0f%%          %10.1f um2" [expr {100 * $utilization}] $required_free]
puts $report [format "macros with halos         %10.1f um2 (%d SRAMs)" $macro_footprint $macro_count]
puts $report [format "blocked bank gaps         %10.1f um2" [blocked_gaps $core_width]]
puts $report [format "least die                 %10.3f x %.3f um" $least_width $least_height]
puts $report [format "derived die               %10.3f x %.3f um" $derived_width $derived_height]
puts $report [format "die (frozen)              %10.3f x %.3f um" $die_width $die_height]
puts $report [format "core                      %10.3f x %.3f um" $core_width $core_height]
puts $report [format "planned utilization       %10.1f %%" [expr {100 * $cell_area / $free}]]
close $report

source $::env(FLOW_DIR)/common/save.tcl
