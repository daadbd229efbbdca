# Scan chains by location, after the first global placement. A chain holds one clock, rising
# flops first and falling ones last, so it needs no lockup latch. It never ends on the first
# stage of a synchronizer. Each flop passes QN to the next SI, so the chains invert at every
# flop; the list written here is in shift order from scan_in.
# The last flop reaches scan_out through an AND2 with scan_en, so that with scan_en low no
# mission path leaves the block there. Hardened blocks gate their own outputs.

# Clock port and edge that clock a flop: back through buffers, inverters and clock gates
proc clock_of {inst} {
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs [single_input $cell]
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

# A flop whose data comes, within a few gates, from another clock or an asynchronous
# input is taken as a synchronizer's first stage.
proc first_stage {inst clock} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[lsearch -exact $::async_inputs [$bterm getName]] >= 0} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set source [$iterm getInst]
        if {[info exists ::flop_clock([$source getName])]} {
          if {$::flop_clock([$source getName]) ne $clock} {
            return 1
          }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Flops in serpentine order: bands of rows, alternating direction
proc serpentine {flops} {
  set band 5.4
  set keyed {}
  foreach flop $flops {
    lassign $flop name inst x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Driver of a net, or "" for a port or none
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Input port behind a net, through buffers that placement may have added
proc port_behind {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [single_input $inst]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# An output that a tie cell drives, straight or through buffers
proc tied_off {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] == 1}]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      return 1
    }
    set inputs [single_input $inst]
    if {![string match BUF* $master_name] || [llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Remove the tie cell and buffers that drove a scan output and now drive nothing
proc drop_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] != ($driver ne "" ? 1 : 0)} {
      return
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set inputs [single_input $inst]
    set next "NULL"
    if {[llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock and edge
array unset flop_clock
set by_domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_of $inst]
  if {$clock eq {}} {
    error "no clock port found for scan flop [$inst getName]"
  }
  set flop_clock([$inst getName]) [lindex $clock 0]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend by_domain [lindex $clock 0] [list [$inst getName] $inst $x $y [lindex $clock 1]]
}
foreach port [dict keys $by_domain] {
  if {![dict exists $scan_plan $port]} {
    error "scan flops on clock $port, which has no chain in the plan"
  }
}

# Chains of hardened blocks pass through: a block's scan_out[i] drives the top's scan_out
# bit whose scan_in bit feeds the block's scan_in[i], through a port buffer.
set passed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    if {![regexp {^scan_in\[([0-9]+)\]$} [port_behind [$iterm getNet]] -> source]} {
      error "[$inst getName]/scan_in\[$bit\] is not fed by a scan input port"
    }
    set port [$block findBTerm "scan_out\[$source\]"]
    set tied [$port getNet]
    if {![tied_off $tied]} {
      error "scan_out\[$source\] is driven already"
    }
    set net [net_of [$inst findITerm "scan_out\[$bit\]"] "[$inst getName]_scan_out_$bit"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $block_scan_buffer] "[$inst getName]_scan_out_${bit}_buffer"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "[$inst getName]_scan_out_${bit}_port"]
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    $port disconnect
    $port connect $net
    drop_dead $tied
    lappend passed [list [$inst getName] $bit $source]
  }
}

# free scan ports: inputs that drive nothing, outputs tied off
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^scan_in\[([0-9]+)\]$} $name -> bit]} {
    if {[llength [$net getITerms]] == 0} {
      lappend free_inputs [list $bit $bterm]
    }
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> bit]} {
    if {[tied_off $net]} {
      lappend free_outputs [list $bit $bterm]
    }
  }
}
set free_inputs [lsort -integer -index 0 $free_inputs]
set free_outputs [lsort -integer -index 0 $free_outputs]

# chains of each clock, in the order of the plan
set chains {}
dict for {port count} $scan_plan {
  set rising {}
  set falling {}
  if {[dict exists $by_domain $port]} {
    foreach flop [dict get $by_domain $port] {
      if {[lindex $flop 4] eq "rise"} {
        lappend rising $flop
      } else {
        lappend falling $flop
      }
    }
  }
  set rising [lsort -real -index 2 $rising]
  set size [expr {int(ceil([llength $rising] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $rising [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set chain [serpentine $strip]
    if {$index == $count - 1} {
      set chain [concat $chain [serpentine $falling]]
    }

    set last [expr {[llength $chain] - 1}]
    for {set spare $last} {$spare >= 0} {incr spare -1} {
      lassign [lindex $chain $spare] name inst
      if {![first_stage $inst $port]} {
        break
      }
    }
    if {$spare < 0} {
      error "chain $index of $port holds only synchronizer first stages"
    }
    if {$spare != $last} {
      set moved [lindex $chain $spare]
      set chain [concat [lreplace $chain $spare $spare] [list $moved]]
    }
    if {[llength $chain] > $max_chain_length} {
      puts "VIOLATION: a $port chain has [llength $chain] flops, over $max_chain_length"
    }
    lappend chains [list $port $chain]
  }
}
if {[llength $chains] > [llength $free_inputs] || [llength $chains] > [llength $free_outputs]} {
  error "[llength $chains] chains, but [llength $free_inputs] free scan inputs and [llength $free_outputs] free scan outputs"
}

# stitch and write the list
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set list_file [open $::env(RESULTS)/scan_chains.txt w]
puts $list_file "# block instance, its chain ports and the top's ports that they take"
puts $list_file "# chain scan_in scan_out clock flops; then the flops in shift order, with their edge"
puts $list_file "# Every flop shifts SI in and drives QN out, so the data inverts at each flop."
foreach item $passed {
  lassign $item name bit source
  puts $list_file "block $name scan_in\[$bit\] scan_out\[$bit\] on scan_in\[$source\] scan_out\[$source\]"
}
set index 0
foreach item $chains {
  lassign $item port chain
  set input [lindex $free_inputs $index 1]
  set output [lindex $free_outputs $index 1]
  puts $list_file "chain $index [$input getName] [$output getName] $port [llength $chain]"

  # input buffer behind the port, as at every other input
  set base [string map {[ _ ] {}} [$input getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${base}_port_buffer]
  set first_box [[lindex $chain 0 1] getBBox]
  $buffer setLocation [$first_box xMin] [$first_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $block ${base}_port]
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  foreach flop $chain {
    lassign $flop name inst x y edge
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [net_of [$inst findITerm QN] "${name}_scan_out"]
    puts $list_file "$name $edge"
  }

  # output gate beside the last flop
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_[lindex [split [$output getName] {[]}] 1]"]
  set last_box [[lindex $chain end 1] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "[$gate getName]_y"]
  [$gate findITerm Y] connect $gated

  # and a buffer to the port, as at every output that switches. A chain can end far from
  # the west edge at the top, so there it gets the strong buffer of the partitions' scan
  # outputs (a BUFx4 drove 555 um at 361 ps of slew).
  set end_cell $port_buffer
  if {[info exists block_scan_buffer]} {
    set end_cell $block_scan_buffer
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $end_cell] "[$gate getName]_port_buffer"]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set gated [odb::dbNet_create $block "[$gate getName]_port"]
  [$buffer findITerm Y] connect $gated
  $buffer setDoNotTouch 1

  set tied [$output getNet]
  $output disconnect
  $output connect $gated
  drop_dead $tied
  puts $list_file "end"
  puts "chain $index: [llength $chain] flops on $port, [$input getName] to [$output getName]"
  incr index
}
close $list_file
global_connect
