# Spare cells for metal-only ECOs, in groups on a regular grid over the free rows

set db [ord::get_db]
set spare_prefix spare_

# masters
set group_cells [concat [list tie $spare_tie] $spare_cells]
set flop_clocks {}
foreach clock $spare_clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "no clock port $clock for the spare flops"
  }
  lappend group_cells flop_$clock $spare_flop
  dict set flop_clocks flop_$clock [$port getNet]
}
set group_width 0
foreach {kind master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no spare cell $master_name"
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master_name]} {
      error "spare cell $master_name is dont-use ($pattern)"
    }
  }
  set group_width [expr {$group_width + [$master getWidth]}]
}

# What a group must keep clear of: macros and partitions with their halo, blockages, and
# the obstructions of the keep-out
set halo [expr {round($macro_halo * $dbu)}]
set avoided {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend avoided [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoided [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend avoided [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# row pieces by their bottom edge
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

# Grid points, centred on the core. A point is taken when its group fits on one row piece
# and clear of everything above.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {[$core dx] / $pitch}]
set rows [expr {[$core dy] / $pitch}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$y_start + $row * $pitch}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $pitch - $group_width / 2}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set x_end [expr {$x + $group_width}]
    set orient ""
    if {[dict exists $row_pieces $y]} {
      foreach piece [dict get $row_pieces $y] {
        lassign $piece piece_start piece_end piece_orient
        if {$x >= $piece_start && $x_end <= $piece_end} {
          set orient $piece_orient
        }
      }
    }
    if {$orient eq ""} {
      continue
    }
    set clear 1
    foreach box $avoided {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x_end > $x0 && $y < $y1 && $y + $row_height > $y0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend points [list $column $row $x $y $orient]
    }
  }
}

# share of the level's cells, taps aside
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set spare_count [expr {[llength $points] * [llength $group_cells] / 2}]
set share [expr {double($spare_count) / $cells}]
puts [format "spare groups: %d on a %.2f um grid of %d x %d, %d cells, %.2f %% of %d" \
  [llength $points] $spare_pitch $columns $rows $spare_count [expr {100 * $share}] $cells]
if {abs($share - $spare_share) > 0.25 * $spare_share} {
  error [format "spare cells are %.2f %% of the level's cells, against %.2f %%: set spare_pitch again" \
    [expr {100 * $share}] [expr {100 * $spare_share}]]
}

# Groups, left to right from the tie cell. Every input is tied low by the group's own tie
# and every output is left open. The flops hang on their clock's root net, so that the tree
# builder takes them for sinks.
foreach point $points {
  lassign $point column row x y orient
  set group [format "%sc%02dr%02d" $spare_prefix $column $row]
  set low [odb::dbNet_create $block ${group}_low]
  foreach {kind master_name} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect [dict get $flop_clocks $kind]
      } elseif {[$mterm getSigType] eq "SIGNAL" && ([$mterm getIoType] eq "INPUT" || $kind eq "tie")} {
        $iterm connect $low
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    # The flops stay free of dont_touch, because OpenROAD's tree builder stops at a marked
    # sink. The repairs leave a flop that drives nothing as it is.
    if {![dict exists $flop_clocks $kind]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}
global_connect

# Only the spares are legalized. Every other placed cell is held where it stands and let
# go again after, and any cell that moved all the same stops the stage.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${spare_prefix}* [$inst getName]]} {
    lappend held [list $inst [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
set moved 0
foreach item $held {
  lassign $item inst location orient
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
if {$moved > 0} {
  error "$moved cells moved while the spares were legalized"
}
check_placement
