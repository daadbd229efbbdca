# Helpers for the clock tree stage

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "" ? "NULL" : [$iterm getNet]}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Nets of a built tree, from the net that it was built on, each with the place of its driver
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  set seen {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
            || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend next $out
          lappend found [list $out $inst]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Clock pins of the flops that drive an SRAM's inputs or take its outputs
proc sram_flop_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      continue
    } elseif {$direction eq "input"} {
      foreach start [get_fanin -to $pin -startpoints_only] {
        if {[get_property $start is_register_clock]} {
          lappend pins $start
        }
      }
    } elseif {$direction eq "output"} {
      foreach end [get_fanout -from $pin -endpoints_only] {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell ne "" && [get_property $end direction] eq "input" && ![get_property $end is_clock]} {
          set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
          if {$clock_pin ne ""} {
            lappend pins $clock_pin
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Each SRAM is tried on the tree nets near it that arrive ahead of its flops, straight and
# through a buffer of its own in each size, and keeps the choice that leads its flops by
# closest to the lead. The tree's levels lie about 40 ps apart, so a net alone seldom does.
# SRAMs that share nets move each other, so every choice is made twice.
proc hang_srams {srams lead reach buffer_cells} {
  set db [ord::get_db]
  set trials {}
  foreach item $srams {
    lassign $item inst root
    set flop_pins [sram_flop_pins $inst]
    if {[llength $flop_pins] == 0} {
      error "no flops found at [$inst getName]"
    }
    set flops [mean_arrival $flop_pins]
    set clock_pin [$inst findITerm clk]
    lassign [pin_centre $clock_pin] x y

    set candidates {}
    foreach candidate [tree_nets $root] {
      lassign $candidate net driver
      lassign [pin_centre [lindex [input_iterms $driver] 0]] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}]
      set arrival [get_property [get_pins "[$driver getName]/[[[output_iterm $driver] getMTerm] getName]"] arrival_max_rise]
      if {$distance <= $reach && $arrival < $flops - 5.0} {
        lappend candidates [list $distance $net [expr {int($arrival / 20.0)}]]
      }
    }
    if {[llength $candidates] == 0} {
      error "no clock net within $reach um of [$inst getName] arrives ahead of its flops"
    }

    # the nearest two of every 20 ps of arrival, so that every level of the tree is tried
    set taken {}
    set nearest {}
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance net band
      dict incr taken $band
      if {[dict get $taken $band] <= 2} {
        lappend nearest $net
      }
    }
    set candidates $nearest

    # the SRAM's own buffer, beside its clock pin
    set name "[string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock"
    set buffer [odb::dbInst_create $::block [$db findMaster [lindex $buffer_cells 0]] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $::block $name]
    [output_iterm $buffer] connect $buffered
    lappend trials [list $inst $flop_pins $candidates $buffer $buffered]
  }
  global_connect
  detailed_placement

  for {set round 0} {$round < 2} {incr round} {
    set choices {}
    foreach trial $trials {
      lassign $trial inst flop_pins candidates buffer buffered
      set clock_pin [$inst findITerm clk]
      set buffer_input [lindex [input_iterms $buffer] 0]
      set pin [get_pins "[$inst getName]/clk"]
      set best ""
      foreach net $candidates {
        foreach cell [concat direct $buffer_cells] {
          if {$cell eq "direct"} {
            $buffer_input disconnect
            $clock_pin connect $net
          } else {
            $buffer swapMaster [$db findMaster $cell]
            $buffer_input connect $net
            $clock_pin connect $buffered
          }
          estimate_parasitics -placement
          set miss [expr {abs([mean_arrival $flop_pins] - [get_property $pin arrival_max_rise] - $lead)}]
          if {$best eq "" || $miss < [lindex $best 2]} {
            set best [list $net $cell $miss]
          }
        }
      }
      lassign $best net cell
      if {$cell eq "direct"} {
        $buffer_input disconnect
        $clock_pin connect $net
      } else {
        $buffer swapMaster [$db findMaster $cell]
        $buffer_input connect $net
        $clock_pin connect $buffered
      }
      lappend choices $cell
    }
  }

  # buffers that no SRAM took go; the others stay as they are
  foreach trial $trials cell $choices {
    lassign $trial inst flop_pins candidates buffer buffered
    if {$cell eq "direct"} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffered
    } else {
      set_dont_touch [get_cells [$buffer getName]]
    }
  }
  estimate_parasitics -placement
}

# The tree builder takes a hardened block's clock pin for one more sink, although the block's
# own tree lies behind it. Each block pin is hung on the tree net near it, straight or
# through a buffer of its own, that brings it closest to the target arrival. The caller
# sets the target so that the blocks' registers come out on the mean of the top's own.
proc balance_block_clocks {clock_pin target reach buffer_cells} {
  set db [ord::get_db]
  estimate_parasitics -placement
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/$clock_pin"]
    set name "[$inst getName]_${clock_pin}"
    set arrival [get_property $pin arrival_max_rise]

    set net [$iterm getNet]
    lassign [pin_centre $iterm] x y

    # tree nets near the pin that arrive ahead of the target, the nearest two of every 20 ps
    set candidates {}
    foreach candidate [tree_nets [root_net $net]] {
      lassign $candidate tree_net driver
      lassign [pin_centre [lindex [input_iterms $driver] 0]] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}]
      set driven [get_property [get_pins "[$driver getName]/[[[output_iterm $driver] getMTerm] getName]"] arrival_max_rise]
      if {$distance <= $reach && $driven < $target - 5.0} {
        lappend candidates [list $distance $tree_net [expr {int($driven / 20.0)}]]
      }
    }
    set taken {}
    set nets [list $net]
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance tree_net band
      dict incr taken $band
      if {[dict get $taken $band] <= 2 && $tree_net ne $net} {
        lappend nets $tree_net
      }
    }

    set buffer [odb::dbInst_create $::block [$db findMaster [lindex $buffer_cells 0]] ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $::block $name]
    set buffer_input [lindex [input_iterms $buffer] 0]
    [output_iterm $buffer] connect $buffered
    global_connect
    detailed_placement

    set best ""
    $iterm disconnect
    foreach tree_net $nets {
      foreach cell $buffer_cells {
        $buffer swapMaster [$db findMaster $cell]
        $buffer_input connect $tree_net
        $iterm connect $buffered
        estimate_parasitics -placement
        set miss [expr {abs($target - [get_property $pin arrival_max_rise])}]
        if {$best eq "" || $miss < [lindex $best 2]} {
          set best [list $tree_net $cell $miss]
        }
        $iterm disconnect
        $buffer_input disconnect
      }
    }
    lassign $best chosen cell miss
    $buffer swapMaster [$db findMaster $cell]
    $buffer_input connect $chosen
    $iterm connect $buffered
    set_dont_touch [get_cells [$buffer getName]]
    estimate_parasitics -placement
    puts [format "%s/%s: %.1f ps before, %s on %s, %.1f ps from the target of %.1f ps" \
      [$inst getName] $clock_pin $arrival $cell [$chosen getName] $miss $target]
  }
  estimate_parasitics -placement
}

# On the extracted routes the block pins' buffers are sized again towards the target, since
# the placement's estimate puts the top's deep tree later than it comes out. A new size
# keeps the nets, so the extracted wires stay valid for the trial.
proc tune_block_clocks {clock_pin target buffer_cells} {
  set db [ord::get_db]
  foreach inst [$::block getInsts] {
    set buffer [$::block findInst "[$inst getName]_${clock_pin}_buffer"]
    if {$buffer eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/$clock_pin"]
    set before [get_property $pin arrival_max_rise]
    set best ""
    $buffer setDoNotTouch 0
    foreach cell $buffer_cells {
      $buffer swapMaster [$db findMaster $cell]
      set miss [expr {abs($target - [get_property $pin arrival_max_rise])}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $cell $miss]
      }
    }
    lassign $best cell miss
    $buffer swapMaster [$db findMaster $cell]
    $buffer setDoNotTouch 1
    puts [format "%s/%s: %.1f ps before, %s, %.1f ps from the target of %.1f ps" \
      [$inst getName] $clock_pin $before $cell $miss $target]
  }
}

# Root net of a tree: up through the tree's buffers from one of its nets
proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[lindex [input_iterms $driver] 0] getNet]
  }
  return $net
}

# Mean clock latency inside a hardened block, from the file that its abstract stage writes
# beside its LEF
proc block_clock_latency {clock} {
  foreach lef $::env(LEF_FILES) {
    set path "[file rootname $lef]_clock.txt"
    if {![file exists $path]} {
      continue
    }
    set file [open $path r]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
      if {[lindex $line 0] eq $clock} {
        return [lindex $line 1]
      }
    }
  }
  error "no block clock latency for $clock beside the LEF files"
}

# Mean late arrival at the clock pins of a clock's registers, macros and blocks left out
proc own_register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(fakeram|hdrf_quad)} [get_property [get_property $inst liberty_cell] name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Latency of every clock at its flops and at the SRAM clock pins, from the late rising arrivals
proc report_clock_tree {stage reports srams} {
  set out [open $reports/${stage}_clocks.rpt w]
  puts $out [format "%-10s %7s %9s %9s %9s %9s" clock flops "min (ps)" "mean" "max" "spread"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set inst [get_cells -of_objects $pin]
      if {[regexp {^(fakeram|hdrf_quad)} [get_property [get_property $inst liberty_cell] name]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set mean_of($name) $mean
    puts $out [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $name [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  }
  puts $out ""
  puts $out "SRAM clock pins against the mean of the flops at their pins (early is positive)"
  foreach inst $srams {
    set pin [get_pins "[$inst getName]/clk"]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set early [expr {[mean_arrival [sram_flop_pins $inst]] - [get_property $pin arrival_max_rise]}]
    set verdict [expr {$early >= 20 && $early <= 40 ? "" : "  outside 20 to 40 ps"}]
    puts $out [format "%-50s %-9s %7.1f ps%s" [$inst getName] $clock $early $verdict]
  }
  puts $out ""
  foreach corner {SS FF} {
    with_output_to_variable text { report_clock_latency -corner $corner }
    puts $out "Corner $corner\n$text"
  }
  with_output_to_variable text { report_clock_skew }
  puts $out $text
  close $out
  puts [exec cat $reports/${stage}_clocks.rpt]
}
