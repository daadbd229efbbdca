# Utilization of one level, and at the top the channels between partitions, from its DEFs

source [file join [file dirname [info script]] flat_load.tcl]

set level [env_value LEVEL]
open_report floorplan_$level
set target 62
set tolerance [limit UTILIZATION_TOLERANCE 3 max]
set channel_limit [limit CHANNEL_LIMIT 12 max]

set db [ord::get_db]

proc um2 {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Masters without a signal pin (taps, fill, decaps) hold no logic.
proc is_logic {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc cell_area {block} {
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_logic $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
      incr count
    }
  }
  return [list $area $count]
}

proc row_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set area [expr {$area + [um2 [$row getBBox]]}]
  }
  return $area
}

proc close_design {} {
  odb::dbChip_destroy [$::db getChip]
}

# Gaps between facing partitions, and between a partition and a region blocked on every
# routing layer (the keep-out), each with nothing of these between them
proc channels {block master_name} {
  set routing {}
  foreach layer [[$::db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  set layers_of {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend layers_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
  }
  set obstacles {}
  dict for {box layers} $layers_of {
    if {[llength [lsort -unique $layers]] >= [llength $routing]} {
      lappend obstacles [list keep-out $box]
    }
  }
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend obstacles [list [$inst getName] [box_of $inst]]
      incr partitions
    }
  }

  set found {}
  foreach first $obstacles {
    lassign $first name_a box_a
    lassign $box_a ax0 ay0 ax1 ay1
    foreach second $obstacles {
      lassign $second name_b box_b
      if {$name_a eq $name_b || ($name_a eq "keep-out" && $name_b eq "keep-out")} {
        continue
      }
      lassign $box_b bx0 by0 bx1 by1
      set across [expr {min($ay1, $by1) > max($ay0, $by0)}]
      set along [expr {min($ax1, $bx1) > max($ax0, $bx0)}]
      if {$across && $along} {
        dict set found [lsort [list $name_a $name_b]] [list overlap 0 $ax0]
        continue
      }
      if {$across && $bx0 >= $ax1} {
        set gap [expr {$bx0 - $ax1}]
        set side east
      } elseif {$along && $by0 >= $ay1} {
        set gap [expr {$by0 - $ay1}]
        set side north
      } else {
        continue
      }
      # nothing of the set lies in between
      set clear 1
      foreach third $obstacles {
        lassign $third name_c box_c
        if {$name_c eq $name_a || $name_c eq $name_b} {
          continue
        }
        lassign $box_c cx0 cy0 cx1 cy1
        if {$side eq "east" && $cx0 < $bx0 && $cx1 > $ax1 && min($cy1, $ay1, $by1) > max($cy0, $ay0, $by0)} {
          set clear 0
        }
        if {$side eq "north" && $cy0 < $by0 && $cy1 > $ay1 && min($cx1, $ax1, $bx1) > max($cx0, $ax0, $bx0)} {
          set clear 0
        }
      }
      if {$clear} {
        dict set found [list $name_a $name_b] [list $side [expr {double($gap) / $::dbu}] $ax0]
      }
    }
  }
  return [list $partitions $found]
}

if {[catch {
  foreach lef [lsort -unique [env_value LEF_FILES]] {
    if {![file readable $lef]} {
      cannot_run "LEF $lef is missing"
    }
    read_lef $lef
  }
  set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  set design [env_value DESIGN]

  line "Floorplan of $level (um, um2)"
  foreach name {SYNTH_NETLIST PLACED_DEF ROUTED_DEF} {
    line [format "  %-13s %s" $name [input_file $name]]
  }
  line ""

  # routed layout
  read_def [input_file ROUTED_DEF]
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    cannot_run "the routed DEF is of [$block getName], not $design"
  }
  set rows [row_area $block]
  if {$rows <= 0} {
    cannot_run "the routed DEF has no rows"
  }
  lassign [cell_area $block] routed routed_count
  if {$level eq "top"} {
    lassign [channels $block [env_value PARTITION_MASTER]] partition_count gaps
  }
  close_design

  read_def [input_file PLACED_DEF]
  lassign [cell_area [ord::get_db_block]] placed placed_count
  close_design

  # synthesized cells, in the routed rows
  read_verilog [input_file SYNTH_NETLIST]
  link_design $design
  lassign [cell_area [ord::get_db_block]] synthesized synthesized_count
  close_design

  line [format "%-12s %9s %12s %12s" stage cells "area" "of rows %"]
  foreach stage {synthesized placed routed} {
    set area [set $stage]
    set share($stage) [expr {100.0 * $area / $rows}]
    line [format "%-12s %9d %12.1f %12.1f" $stage [set ${stage}_count] $area $share($stage)]
  }
  line [format "%-12s %9s %12.1f" rows "" $rows]
  line "Placed and routed shares are shown only. The starting share is the synthesized cells over"
  line "the rows of the routed layout."
  line ""
  if {$level eq "top"} {
    item "starting utilization of $level" [expr {$share(synthesized) <= $target + $tolerance}] \
      [format "%.1f %% (at most %s %% + %s, as the partitions set the outline)" $share(synthesized) $target $tolerance]
  } else {
    item "starting utilization of $level" [expr {abs($share(synthesized) - $target) <= $tolerance}] \
      [format "%.1f %% (%s %% +- %s)" $share(synthesized) $target $tolerance]
  }

  if {$level eq "top"} {
    set expected [llength [env_value PARTITIONS]]
    if {$partition_count != $expected} {
      cannot_run "$partition_count partitions in the routed DEF, not $expected"
    }
    line "Channels between partitions and the keep-out"
    set widths {}
    set rows {}
    dict for {pair gap} $gaps {
      lappend rows [concat $pair $gap]
    }
    foreach row [lsort -integer -index 4 $rows] {
      lassign $row from to side width
      if {$side eq "overlap"} {
        line [format "  %-10s %-10s overlap" $from $to]
        item "$from and $to apart" 0 "they overlap"
        continue
      }
      line [format "  %-10s %-10s %-6s %8.3f" $from $to $side $width]
      lappend widths $width
    }
    if {[llength $widths] == 0} {
      cannot_run "no channel found between the partitions"
    }
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    item "channels at most $channel_limit um" [expr {$widest <= $channel_limit && $narrowest > 0}] \
      [format "%d channels, %.3f to %.3f um" [llength $widths] $narrowest $widest]
  }
} error]} {
  cannot_run "$error (see the log)"
}
finish
