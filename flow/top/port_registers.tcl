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

# Each tready pin reaches its port's output registers through one load gate, which the
# repairs leave as synthesized. Rebuilt, the multiplexers took a second, short branch from
# the pin beside the long one through the load net's tree, and then no hold buffer at a
# register could be placed without costing the long branch its setup.
proc keep_tready_cones {} {
  foreach bterm [$::block getBTerms] {
    if {![regexp {^axis([0-9]+)_tready$} [$bterm getName] -> port]} {
      continue
    }
    set gates 0
    foreach inst [$::block getInsts] {
      if {[string match "u_axis${port}.u_load.*" [$inst getName]]} {
        $inst setDoNotTouch 1
        incr gates
      }
    }
    if {$gates == 0} {
      error "no load gate of port $port"
    }
    puts "port $port: $gates load gates kept as synthesized"
  }
}

# Sign-off times each corner alone and takes as the port reference the register nearest
# that corner's mean, while this session, with both corners, takes the one nearest both
# means. The offsets turn this session's slack at a port register into sign-off's.
proc reference_offsets {} {
  set found [::clock_arrival::sinks core_clk]
  if {[dict size $found] != 2} {
    error "port reference offsets need two corners, not [dict keys $found]"
  }
  set means [dict map {corner pins} $found {::clock_arrival::mean $pins}]
  lassign [lsort -real -stride 2 -index 1 $means] fast fast_mean slow slow_mean
  set ranked {}
  dict for {pin at_slow} [dict get $found $slow] {
    if {![dict exists $found $fast $pin]} {
      continue
    }
    set at_fast [dict get $found $fast $pin]
    set off_slow [expr {abs($at_slow - $slow_mean)}]
    set off_fast [expr {abs($at_fast - $fast_mean)}]
    lappend ranked [list [get_full_name $pin] [expr {max($off_slow, $off_fast)}] $off_slow $off_fast \
      $at_slow $at_fast]
  }
  set ranked [lsort -index 0 $ranked]
  set both [lindex [lsort -real -index 1 $ranked] 0]
  set alone_slow [lindex [lsort -real -index 2 $ranked] 0]
  set alone_fast [lindex [lsort -real -index 3 $ranked] 0]
  set setup [expr {[lindex $both 4] - [lindex $alone_slow 4]}]
  set hold [expr {[lindex $alone_fast 5] - [lindex $both 5]}]
  puts [format "port reference: sign-off reads setup %+.1f ps and hold %+.1f ps from this session" $setup $hold]
  return [list $setup $hold]
}

# A buffer ahead of one load pin, kept only where every path through it keeps the setup
# floor; otherwise the pin goes back to its net and the buffer and its net are removed.
proc kept_buffer {pin buffer_cell name setup_offset setup_floor} {
  insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name $name -net_name $name
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {![string match ${name}* [$buffer getName]]} {
    error "no buffer $name found ahead of [get_full_name $pin]"
  }
  set input [sta::sta_to_db_pin [get_pins [$buffer getName]/A]]
  if {[get_property [get_pins [$buffer getName]/A] slack_max] + $setup_offset >= $setup_floor} {
    return 1
  }
  set net [$input getNet]
  set own [[$buffer findITerm Y] getNet]
  set load [sta::sta_to_db_pin $pin]
  $load disconnect
  $load connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $own
  return 0
}

# Hold behind the tready pins, mended in sign-off's reading where each register keeps the
# setup floor. Each change is timed at once and undone where a path through it then misses
# the floor. The driver of the D pin first goes one threshold flavour slower (SLVT to LVT to
# RVT), which keeps its footprint. A buffer at the D pin follows where that is short, the
# slower cell first. Both delay every path into the register. Where the register's setup is
# short too, the buffer goes on the short path itself, at the input pin nearest the register
# where it keeps the floor, passing by the load gates that keep_tready_cones holds: the load
# multiplexer reads the load net on one pin and its inverse on another, and the short path
# at FF may run through one of them while the long one at SS runs through the other. The
# repair's own hold buffers went near the tready pin, where they delay every register of the
# port on its long branch too.
proc pad_tready_hold {margin setup_floor buffer_cells} {
  lassign [reference_offsets] setup_offset hold_offset
  set swapped 0
  set added 0
  set branched 0
  set left {}
  foreach step {swap swap buffer branch branch} {
    set left {}
    # Each register's path is read again before its change, so that a change counts in the next.
    set ends {}
    foreach path [find_timing_paths -from [get_ports axis*_tready] -path_delay min \
                    -group_path_count 2000 -endpoint_path_count 1 -slack_max [expr {$margin - $hold_offset}]] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    foreach name $ends {
      set pin [get_pins $name]
      set path [lindex [find_timing_paths -from [get_ports axis*_tready] -to $pin -path_delay min] 0]
      set hold [expr {[get_property $path slack] + $hold_offset}]
      set setup [expr {[get_property $pin slack_max] + $setup_offset}]
      set need [expr {$margin - $hold}]
      if {$need <= 0} {
        continue
      }
      set done 0
      switch $step {
        swap {
          set driver [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] \
                                                        -filter "direction == output"] 0]]
          set master [get_property $driver ref_name]
          if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
            replace_cell $driver ${stem}[expr {$flavour eq "SL" ? "L" : "R"}]
            if {[get_property $pin slack_max] + $setup_offset >= $setup_floor} {
              incr swapped
              set done 1
            } else {
              replace_cell $driver $master
            }
          }
        }
        buffer {
          foreach cell $buffer_cells {
            if {[kept_buffer $pin $cell tready_hold $setup_offset $setup_floor]} {
              incr added
              set done 1
              break
            }
          }
        }
        branch {
          foreach point [lreverse [get_property $path points]] {
            set on [get_property $point pin]
            # the port at the path's start belongs to no cell of the level
            set gate [sta::sta_to_db_inst [get_cells -of_objects $on]]
            if {$gate eq "NULL" || [get_full_name $on] eq $name || [get_property $on direction] ne "input"
                || [get_property $on is_hierarchical] || [$gate isDoNotTouch]
                || [get_property $on slack_max] + $setup_offset - $need < $setup_floor} {
              continue
            }
            foreach cell $buffer_cells {
              if {[kept_buffer $on $cell tready_branch_hold $setup_offset $setup_floor]} {
                incr branched
                set done 1
                break
              }
            }
            if {$done} {
              break
            }
          }
        }
      }
      if {!$done} {
        lappend left [format "%s hold %.1f setup %.1f" $name $hold $setup]
      }
    }
  }
  puts "tready hold: $swapped drivers one flavour slower, $added buffers at D pins, $branched on\
    short paths; [llength $left] pins left below $margin ps"
  foreach item $left {
    puts "  $item"
  }
}

# A gate behind a port's load gate that reads the load net on two pins may have one reading
# on the net's tree and the other straight on its root. That short branch sets hold and the
# long one setup, so the short reading moves to the long one's buffer, where a register then
# sees one arrival. Only chains of buffers count as the same net. Each register's own
# multiplexer (hdrf_axis_hold) reads the load net once, so this finds nothing unless
# synthesis merges that multiplexer again.
proc join_tready_branches {margin} {
  set joined 0
  foreach path [find_timing_paths -from [get_ports axis*_tready] -path_delay min -corner FF \
                  -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    set late [lindex [find_timing_paths -to $end -path_delay max -corner SS] 0]
    set early_pins [lmap point [get_property $path points] {get_property $point pin}]
    set late_pins [lmap point [get_property $late points] {get_property $point pin}]
    foreach pin $early_pins {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
        continue
      }
      set gate [get_full_name [get_cells -of_objects $pin]]
      foreach other $late_pins {
        if {$other eq $pin || [get_property $other direction] ne "input"
            || [get_full_name [get_cells -of_objects $other]] ne $gate} {
          continue
        }
        set root [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set branch [sta::sta_to_db_net [get_nets -of_objects $other]]
        set net $branch
        set found 0
        for {set depth 0} {$depth < 4 && !$found} {incr depth} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
          }
          set net [[[$driver getInst] findITerm A] getNet]
          set found [expr {$net eq $root}]
        }
        if {$found} {
          set iterm [sta::sta_to_db_pin $pin]
          $iterm disconnect
          $iterm connect $branch
          incr joined
        }
      }
    }
  }
  puts "tready branches joined: $joined"
  return $joined
}

# On the routed wires, the register behind tready that is furthest short of the margin gets
# the cell nearest to it on its short path that is not kept one threshold flavour slower
# (SLVT to LVT to RVT), a cell a round, while every path through that cell keeps the setup
# floor with room for the step, which costs a few ps. A swap keeps the footprint and wires.
proc slow_tready_paths {margin setup_floor {step_cost 6} {rounds 40}} {
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -from [get_ports axis*_tready] -path_delay min \
                 -group_path_count 1 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }
    set done 0
    foreach point [lreverse [get_property [lindex $paths 0] points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [get_property $cell ref_name]
      if {[$inst isDoNotTouch] || [string match *_port_buffer [get_full_name $cell]]
          || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
        continue
      }
      if {[get_property $pin slack_max] - $step_cost < $setup_floor} {
        continue
      }
      set slower [expr {$flavour eq "SL" ? "L" : "R"}]
      replace_cell $cell ${stem}$slower
      lappend swapped "[get_full_name $cell] $master to ${stem}$slower"
      set done 1
      break
    }
    if {!$done} {
      break
    }
  }
  puts "tready paths slowed on the routed wires: [llength $swapped] cells"
  foreach item $swapped {
    puts "  $item"
  }
}
