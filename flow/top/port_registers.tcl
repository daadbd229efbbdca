# AXI output registers: each port's 67 flops drive its tdata, tvalid, tlast and tuser pins and
# load under its tready pin, so they stand as one cluster beside the port's pins.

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
