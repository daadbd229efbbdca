# Placed level against its floorplan and scan targets (make check-floorplan sets the inputs)

set failures 0
proc item {name ok value} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value]
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  puts "[expr {$::failures == 0 ? "floorplan check passed" : "floorplan check failed: $::failures items"}]"
  exit [expr {$::failures == 0 ? 0 : 1}]
}

# inputs
foreach variable {LEVEL FLOW_DIR LEF_FILES FLOORPLAN_DEF PLACED_DEF CHAINS} {
  if {![info exists ::env($variable)]} {
    item "input $variable" 0 "not set"
    finish
  }
}
set level $::env(LEVEL)
foreach file [concat $::env(LEF_FILES) $::env(FLOORPLAN_DEF) $::env(PLACED_DEF) $::env(CHAINS) \
    $::env(FLOW_DIR)/$level/settings.tcl] {
  if {![file readable $file]} {
    item "input [file tail $file]" 0 "missing"
    finish
  }
}
source $::env(FLOW_DIR)/$level/settings.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set db [ord::get_db]
set tech [$db getTech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]

proc um {value} {
  return [expr {$value / $::dbu}]
}
# Sensor port of a partition, found from its rx_clk pin back through the top's buffer
proc sensor_port {inst} {
  set net [[$inst findITerm rx_clk] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^rx_clk([0-9]+)$} [$bterm getName] -> port]} {
        return $port
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}
proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc rect_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Utilization at the floorplan: synthesized cells over the rows left after macros, halos,
# channels and the keep-out
read_def $::env(FLOORPLAN_DEF)
set block [[$db getChip] getBlock]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set measured [expr {100.0 * $cell_area / $row_area}]
if {$level eq "quad"} {
  item "utilization at floorplan" [expr {abs($measured - 100 * $utilization) <= 3.0}] \
    [format "%.1f %% (target %.0f %% +- 3)" $measured [expr {100 * $utilization}]]
} else {
  item "utilization at floorplan" [expr {$measured <= 100 * $top_utilization + 3.0}] \
    [format "%.1f %% (at most %.0f %%: the partition columns set the outline)" $measured [expr {100 * $top_utilization}]]
}
odb::dbChip_destroy [$db getChip]

read_def $::env(PLACED_DEF)
set block [[$db getChip] getBlock]
set die [rect_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
# DEF keeps no core box, so it comes from the die and the margin of the settings.
set margin [expr {round(($level eq "quad" ? $core_margin : $top_margin) * $dbu)}]
lassign [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] \
  [expr {$die_y1 - $margin}]] core_x0 core_y0 core_x1 core_y1
item "die" 1 [format "%.3f x %.3f um" [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]]]

# pins: side and layer of every signal port
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side inside
      if {[$box yMin] <= $::die_y0} {
        set side south
      } elseif {[$box yMax] >= $::die_y1} {
        set side north
      } elseif {[$box xMin] <= $::die_x0} {
        set side west
      } elseif {[$box xMax] >= $::die_x1} {
        set side east
      }
      return [list $side $x $y [[$box getTechLayer] getName]]
    }
  }
  return {unplaced 0 0 none}
}
set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports $bterm
  } else {
    lappend signal_ports $bterm
    set place([$bterm getName]) [pin_place $bterm]
  }
}

# routing layers
set highest 0
set highest_name ""
foreach bterm $signal_ports {
  set layer [lindex $place([$bterm getName]) 3]
  if {$layer ne "none" && [layer_level $layer] > $highest} {
    set highest [layer_level $layer]
    set highest_name $layer
  }
}
set wire_layer 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set wire_layer [expr {max($wire_layer, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
}
set limit [layer_level $max_layer]
set spec_layer [expr {$level eq "quad" ? "M6" : "M7"}]
item "top signal layer setting" [expr {$max_layer eq $spec_layer}] "$max_layer (specification $spec_layer)"
item "signal pins within $max_layer" [expr {$highest <= $limit}] "highest $highest_name"
item "signal wires within $max_layer" [expr {$wire_layer <= $limit}] "highest level $wire_layer"
set supply_layers {}
foreach bterm $supply_ports {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_target [expr {$level eq "quad" ? "M6" : "M9"}]
item "supply pins on $supply_target" [expr {$supply_layers eq $supply_target}] $supply_layers

# macros by master, sorted by x
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [lindex [box_of $inst] 0] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Channels under the least width between macros hold no cells.
set crowded 0
set channel_count 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  incr channel_count
  set box [box_of $blockage]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [box_of $inst] $box]} {
      incr crowded
    }
  }
}
item "blocked channels empty" [expr {$crowded == 0}] "$channel_count blockages, $crowded cells inside"

if {$level eq "quad"} {
  # sensor port centred on the south edge with rx_clk in its middle, all else north, on M5
  set sensor {}
  set misplaced {}
  foreach bterm $signal_ports {
    set name [$bterm getName]
    lassign $place($name) side x y layer
    if {[string match rx_* $name]} {
      lappend sensor [list $x $name]
      if {$side ne "south"} {
        lappend misplaced $name
      }
    } elseif {$side ne "north"} {
      lappend misplaced $name
    }
    if {$layer ne $pin_layer} {
      lappend misplaced "$name on $layer"
    }
  }
  item "pin sides and layer" [expr {[llength $misplaced] == 0}] \
    "[llength $signal_ports] pins on $pin_layer, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
  set sensor [lsort -integer -index 0 $sensor]
  set low [lindex $sensor 0 0]
  set high [lindex $sensor end 0]
  set offset [um [expr {($low + $high) / 2 - ($die_x0 + $die_x1) / 2}]]
  item "sensor group centred" [expr {abs($offset) <= 2.0}] [format "offset %.2f um" $offset]
  set clock_index [lsearch -index 1 $sensor rx_clk]
  set middle [expr {([llength $sensor] - 1) / 2.0}]
  item "rx_clk in the middle" [expr {abs($clock_index - $middle) <= 1}] "pin $clock_index of [llength $sensor]"

  # Banks in facing pairs from the west: MY then R0, so each pair's pins face each other.
  # Aligner banks face the middle: MY on the west edge, R0 on the east edge.
  set orients {}
  foreach inst [macros_of fakeram7_256x32] {
    lappend orients [$inst getOrient]
  }
  item "bank pairs facing" [expr {$orients eq {MY R0 MY R0 MY R0 MY R0}}] $orients
  set wrong {}
  set centre [expr {($core_x0 + $core_x1) / 2}]
  foreach inst [macros_of fakeram_256x128] {
    lassign [box_of $inst] x0 y0 x1 y1
    set expected [expr {($x0 + $x1) / 2 < $centre ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong [$inst getName]
    }
  }
  item "aligner pins face the lanes" [expr {[llength $wrong] == 0}] \
    "[llength [macros_of fakeram_256x128]] banks, [llength $wrong] wrong"
} else {
  # partitions by their sensor port
  foreach inst [macros_of hdrf_quad] {
    set partition([sensor_port $inst]) $inst
  }
  set orients {}
  foreach port {0 1 2 3} {
    lappend orients [$partition($port) getOrient]
  }
  item "partition orientations" [expr {$orients eq {R0 R0 MY MY}}] "P0-P3 $orients"
  set bottoms {}
  foreach port {0 1 2 3} {
    lappend bottoms [um [lindex [box_of $partition($port)] 1]]
  }
  item "partitions on the sensor band" \
    [expr {[lsort -unique $bottoms] eq [um [expr {$core_y0 + round($sensor_band * $dbu)}]]}] \
    "at y $bottoms, core from [um $core_y0], band $sensor_band um"

  # keep-out: designed box, blocked for placement and on every routing layer, and empty
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set designed [list [expr {$die_x0 + $width * (1 - $keepout_width_share) / 2}] $die_y0 \
    [expr {$die_x0 + $width * (1 + $keepout_width_share) / 2}] [expr {$die_y0 + $height * $keepout_height_share}]]
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [box_of $blockage]
    set close 1
    foreach a $box b $designed {
      if {abs($a - $b) > 0.3 * $dbu} {
        set close 0
      }
    }
    if {$close} {
      set keepout $box
    }
  }
  item "keep-out blockage" [expr {$keepout ne {}}] \
    [format "designed %.2f %.2f %.2f %.2f um" {*}[lmap v $designed {um $v}]]
  if {$keepout ne {}} {
    set layers {}
    foreach obstruction [$block getObstructions] {
      if {[box_of $obstruction] eq $keepout} {
        lappend layers [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [lsearch -exact $layers [$layer getName]] < 0} {
        lappend missing [$layer getName]
      }
    }
    item "keep-out on every routing layer" [expr {[llength $missing] == 0}] "missing: $missing"
    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps [box_of $inst] $keepout]} {
        lappend inside [$inst getName]
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[overlaps [rect_of $shape] $keepout]} {
            lappend inside "[$net getName] wire"
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
            lappend inside [$bterm getName]
          }
        }
      }
    }
    item "keep-out empty" [expr {[llength $inside] == 0}] "[llength $inside] objects [lrange $inside 0 3]"

    # channels from west to east: P0, P1, keep-out, P2, P3
    set edges [list [box_of $partition(0)] [box_of $partition(1)] $keepout [box_of $partition(2)] [box_of $partition(3)]]
    set channels {}
    set wide 0
    for {set index 0} {$index < 4} {incr index} {
      set channel [um [expr {[lindex $edges [expr {$index + 1}] 0] - [lindex $edges $index 2]}]]
      lappend channels [format "%.3f" $channel]
      if {$channel <= 0 || $channel > $max_partition_channel} {
        set wide 1
      }
    }
    item "channels at most $max_partition_channel um" [expr {!$wide}] "$channels um"
  }

  # estimator RAMs upright in facing pairs above the keep-out
  set orients {}
  set outside 0
  foreach inst [macros_of fakeram7_2048x39] {
    lappend orients [$inst getOrient]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$keepout eq {} || $x0 < [lindex $keepout 0] || $x1 > [lindex $keepout 2] || $y0 < [lindex $keepout 3]} {
      incr outside
    }
  }
  item "estimator RAM pairs facing" [expr {$orients eq {MY R0 MY R0}}] $orients
  item "estimator RAMs above the keep-out" [expr {$outside == 0}] "$outside outside the centre column"

  # pins: sensor ports below and AXI ports above their partition, the rest west
  set misplaced {}
  set west {}
  foreach bterm $signal_ports {
    set name [$bterm getName]
    lassign $place($name) side x y layer
    if {[regexp {^rx_(?:clk|rst_n|data|tag)([0-3])} $name -> port] || [regexp {^axis([0-3])_} $name -> port]} {
      lassign [box_of $partition($port)] x0 y0 x1 y1
      set wanted [expr {[string match rx_* $name] ? "south" : "north"}]
      if {$side ne $wanted || $x < $x0 || $x > $x1} {
        lappend misplaced $name
      }
    } elseif {$side ne "west"} {
      lappend misplaced $name
    } else {
      lappend west [list $y $name]
    }
  }
  item "pin sides" [expr {[llength $misplaced] == 0}] \
    "[llength $signal_ports] pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
  set northmost [lindex [lsort -integer -decreasing -index 0 $west] 0 1]
  item "core_clk at the north of the west edge" [expr {$northmost eq "core_clk"}] "northmost west pin $northmost"

  # partition abstract within its layers
  set master [[lindex [macros_of hdrf_quad] 0] getMaster]
  set highest 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach box [$master getObstructions] {
    set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
  }
  item "partition abstract within M6" [expr {$highest <= [layer_level M6]}] "highest level $highest"
}

# Scan chains: one clock each, within the length, stitched as listed, and as many as planned
proc clock_of {inst} {
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    if {[string match INV* $master_name] || [string match CKINV* $master_name]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# The net behind buffers and inverter pairs that placement and repair may have put into a chain
proc root_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      break
    }
    if {[regexp {^(INV|CKINV)} $master_name]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list $net $inverted]
}

# The flop or block pin behind a scan output: the port's gate must be an AND2 with scan_en
proc gated_source {net} {
  lassign [root_of $net] net inverted
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$inverted || $driver eq "" || ![string match AND2* [[$driver getMaster] getName]]} {
    return {}
  }
  set enable [[$::block findBTerm scan_en] getNet]
  set others {}
  set enabled 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set root [root_of [$iterm getNet]]
    if {$root eq [list $enable 0]} {
      set enabled 1
    } else {
      lappend others $root
    }
  }
  if {!$enabled || [llength $others] != 1} {
    return {}
  }
  return [lindex $others 0]
}

set chains {}
set passes {}
set current {}
set list_file [open $::env(CHAINS)]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "block"} {
    lappend passes [lrange $line 1 end]
  } elseif {[lindex $line 0] eq "chain"} {
    set current [list [lindex $line 2] [lindex $line 3] [lindex $line 4] {}]
  } elseif {$line eq "end"} {
    lappend chains $current
  } else {
    lset current 3 end+1 [lindex $line 0]
  }
}
close $list_file

# DEF keeps the escapes of bus brackets in instance names.
proc listed_flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set counts [dict create]
foreach chain $chains {
  lassign $chain input output clock flops
  dict incr counts $clock
  set problems {}
  if {[llength $flops] > $max_chain_length} {
    lappend problems "[llength $flops] flops"
  }
  set net [[$block findBTerm $input] getNet]
  set edges {}
  set clocks {}
  foreach name $flops {
    set inst [listed_flop $name]
    if {$inst eq "NULL"} {
      lappend problems "no flop $name"
      break
    }
    if {[$inst findITerm SI] eq "NULL"} {
      lappend problems "$name has no scan input"
      break
    }
    if {[root_of [[$inst findITerm SI] getNet]] ne [list $net 0]} {
      lappend problems "broken before $name"
      break
    }
    lassign [clock_of $inst] source edge
    lappend clocks $source
    lappend edges $edge
    set net [[$inst findITerm QN] getNet]
  }
  if {[gated_source [[$block findBTerm $output] getNet]] ne [list $net 0]} {
    lappend problems "last flop not on $output through a gate with scan_en"
  }
  if {[lsort -unique $clocks] ne $clock} {
    lappend problems "clocks [lsort -unique $clocks]"
  }
  set first_fall [lsearch $edges fall]
  if {$first_fall >= 0 && [lsearch [lrange $edges $first_fall end] rise] >= 0} {
    lappend problems "a rising flop after a falling one"
  }
  item "chain $input to $output" [expr {[llength $problems] == 0}] \
    "[llength $flops] flops on $clock [join $problems {, }]"
}
dict for {clock count} $scan_plan {
  set found [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
  item "chains on $clock" [expr {$found == $count}] "$found of $count"
}

# Every register of the level stands on a chain, but the spare flops. These are scan-less
# cells kept for metal-only ECOs, with D tied low and the output open, so the chains leave
# them out, and a spare on a chain is a fault.
foreach chain $chains {
  foreach name [lindex $chain 3] {
    set inst [listed_flop $name]
    if {$inst ne "NULL"} {
      set on_chain([$inst getName]) 1
    }
  }
}
set spares 0
set problems {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spares
    if {[info exists on_chain($name)]} {
      lappend problems "spare $name on a chain"
    }
  } elseif {![info exists on_chain($name)]} {
    lappend problems "$name off the chains"
  }
}
set found "[array size on_chain] listed, $spares spare flops left out"
if {[llength $problems] > 0} {
  append found ", [llength $problems] wrong: [join [lrange $problems 0 3] {, }]"
}
item "registers on chains" [expr {[llength $problems] == 0}] $found

# Partition q's chain i runs from the top's scan_in[15q+i] to its scan_out[15q+i], whose
# gate is inside the partition.
if {$level eq "top"} {
  set wrong {}
  foreach pass $passes {
    lassign $pass name block_in block_out - top_in top_out
    set inst [$block findInst $name]
    regexp {\[([0-9]+)\]} $block_in -> bit
    regexp {\[([0-9]+)\]} $top_in -> source
    set port [sensor_port $inst]
    if {$port eq "" || $source != 15 * $port + $bit
        || [root_of [[$inst findITerm $block_in] getNet]] ne [list [[$block findBTerm $top_in] getNet] 0]
        || [root_of [[$block findBTerm $top_out] getNet]] ne [list [[$inst findITerm $block_out] getNet] 0]} {
      lappend wrong "$name $block_in"
    }
  }
  item "partition chains passed through" [expr {[llength $passes] == 60 && [llength $wrong] == 0}] \
    "[llength $passes] of 60, [llength $wrong] wrong [lrange $wrong 0 3]"
}

finish
