# AXI output registers: each port's 67 flops drive its tdata, tvalid, tlast and tuser pins and
# load under its tready pin, so they stand as one cluster beside the port's pins and hang on
# one clock buffer of their own at the mean arrival of the top's registers.

# The flops behind each port's outputs, found from the pins, through a port buffer and the
# inverter behind a flop that has only QN
proc port_register_groups {} {
  set groups [dict create]
  foreach bterm [$::block getBTerms] {
    if {![regexp {^axis([0-9]+)_t(data|valid|last|user)} [$bterm getName] -> port]} {
      continue
    }
    set inst ""
    set net [$bterm getNet]
    for {set depth 0} {$depth < 3 && $inst eq ""} {incr depth} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[is_register $driver]} {
          set inst $driver
        } elseif {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          set net [[lindex [input_iterms $driver] 0] getNet]
        }
      }
    }
    if {$inst eq ""} {
      error "no flop drives [$bterm getName]"
    }
    dict lappend groups $port $inst
  }
  foreach port [dict keys $groups] {
    if {[llength [dict get $groups $port]] != $::port_register_count} {
      error "port $port has [llength [dict get $groups $port]] output flops, not $::port_register_count"
    }
  }
  return $groups
}

# Mean x of a port's pins, its tready pin included
proc port_pins_centre {port} {
  set sum 0.0
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[regexp "^axis${port}_" [$bterm getName]]} {
      set box [$bterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Each group in rows under the north edge of the core, centred on its port's pins, at half
# density so that its multiplexers fit between; legalization follows.
proc cluster_port_registers {groups} {
  set core [$::block getCoreArea]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set width [expr {int($::port_cluster_width * $::dbu)}]
  foreach port [dict keys $groups] {
    set insts [dict get $groups $port]
    set left [expr {int([port_pins_centre $port]) - $width / 2}]
    set left [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
    set x $left
    set y [expr {[$core yMax] - $row_height}]
    foreach inst $insts {
      set step [expr {2 * [[$inst getMaster] getWidth]}]
      if {$x + $step > $left + $width} {
        set x $left
        set y [expr {$y - $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $step}]
    }
    puts [format "port %s: %d output flops in %.1f x %.1f um from x %.1f um" $port [llength $insts] \
      $::port_cluster_width [expr {([$core yMax] - $y) / double($::dbu)}] [expr {$left / double($::dbu)}]]
  }
}

# Each group's clock pins come off the tree while it is built.
proc unhang_port_registers {groups} {
  set pins {}
  foreach port [dict keys $groups] {
    foreach inst [dict get $groups $port] {
      set iterm [$inst findITerm CLK]
      lappend pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $pins
}

# Each group gets a buffer at its centre, which is tried on the tree nets near it in each size,
# and keeps the choice that brings the group's mean arrival closest to the target.
proc hang_port_registers {groups root target reach buffer_cells} {
  set db [ord::get_db]
  foreach port [dict keys $groups] {
    set insts [dict get $groups $port]
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    set clock_pins [lmap inst $insts {get_pins "[$inst getName]/CLK"}]

    # tree nets near the centre that arrive ahead of the target, the nearest two of every 20 ps
    set candidates {}
    foreach candidate [tree_nets $root] {
      lassign $candidate net driver
      lassign [pin_centre [lindex [input_iterms $driver] 0]] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}]
      set driven [get_property [get_pins "[$driver getName]/[[[output_iterm $driver] getMTerm] getName]"] arrival_max_rise]
      if {$distance <= $reach && $driven < $target - 5.0} {
        lappend candidates [list $distance $net [expr {int($driven / 20.0)}]]
      }
    }
    if {[llength $candidates] == 0} {
      error "no clock net within $reach um of port $port's output flops arrives ahead of $target ps"
    }
    set taken {}
    set nets {}
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance net band
      dict incr taken $band
      if {[dict get $taken $band] <= 2} {
        lappend nets $net
      }
    }

    set name "axis${port}_registers_clock"
    set buffer [odb::dbInst_create $::block [$db findMaster [lindex $buffer_cells 0]] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $::block $name]
    set buffer_input [lindex [input_iterms $buffer] 0]
    [output_iterm $buffer] connect $buffered
    foreach inst $insts {
      [$inst findITerm CLK] connect $buffered
    }
    global_connect
    detailed_placement

    set best ""
    foreach net $nets {
      foreach cell $buffer_cells {
        $buffer swapMaster [$db findMaster $cell]
        $buffer_input connect $net
        estimate_parasitics -placement
        set miss [expr {abs($target - [mean_arrival $clock_pins])}]
        if {$best eq "" || $miss < [lindex $best 2]} {
          set best [list $net $cell $miss]
        }
        $buffer_input disconnect
      }
    }
    lassign $best chosen cell miss
    $buffer swapMaster [$db findMaster $cell]
    $buffer_input connect $chosen
    set_dont_touch [get_cells [$buffer getName]]
    estimate_parasitics -placement
    puts [format "port %s output flops: %s on %s, mean arrival %.1f ps from the target of %.1f ps" \
      $port $cell [$chosen getName] $miss $target]
  }
}
