# Functional ECO on the routed top, from the patch that eco/netlist_diff.py wrote
#
# Every cell of the routed top stays where it is. Only the new cells are legalized, into
# sites freed of fill next to their fan-in.

set constraints_later 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
source $::env(FLOW_DIR)/common/report_timing.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_PATCH)

set db [ord::get_db]
set prefix "$::env(ECO_NAME)_"
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Names from the netlist keep their brackets escaped, as the database holds those of the
# routed top, so that the netlist and parasitics written from it read back with the same
# names.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_fill {inst} {
  return [string match FILLER_* [$inst getName]]
}

proc is_register_master {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# An input port reaches the logic through the buffer beside its pin, so new loads go on
# the buffer's output.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name in the routed database"
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc pin_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no instance $inst_name in the routed database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "$inst_name/$pin is unconnected in the routed database"
  }
  return $net
}

# The prefix marks the change's own nets for the repair below, so no name of the routed top
# may carry it already.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match "${prefix}*" [$object getName]]} {
    error "[$object getName] of the routed top already carries the prefix $prefix"
  }
}

# cells of the routed top, as they stand
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# boundary of the patch on the routed database
set net_of [dict create]
foreach entry $eco_boundary {
  lassign $entry name kind inst pin
  switch $kind {
    port {dict set net_of $name [port_net $inst]}
    register - macro - logic {dict set net_of $name [pin_net $inst $pin]}
    default {error "boundary net $name is driven by a $kind, which the patch can't map"}
  }
}

# The new loads hang on the old nets through one buffer each, beside the driver, so that
# an old path sees one small input more and none of the new wire.
set isolation_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set isolated [dict create]
set isolated_driver [dict create]
set added {}
set index 0
foreach name [dict keys $net_of] {
  set net [dict get $net_of $name]
  set buffer [odb::dbInst_create $block $isolation_buffer "${prefix}isolation$index"]
  set out [odb::dbNet_create $block "${prefix}isolation${index}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set driver [net_driver $net]
  if {$driver ne ""} {
    dict set isolated [$buffer getName] [location [$driver getInst]]
    dict set isolated_driver [$buffer getName] [[$driver getInst] getName]
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    dict set isolated [$buffer getName] [list [$box xMin] [$box yMin]]
  }
  dict set net_of $name $out
  lappend added $buffer
  incr index
}

# new cells and their nets; added registers keep their names, so that the netlists pair
set new_registers [dict create]
foreach entry $eco_registers {
  dict set new_registers [escaped [lindex $entry 0]] [lrange $entry 1 end]
}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "no master $master_name"
  }
  set inst_name [escaped [expr {[dict exists $new_registers [escaped $name]] ? $name : "$prefix$name"}]]
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend added $inst
  foreach {pin net_name} $pins {
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block [escaped "$prefix$net_name"]]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net_name]
  }
}

# changed register and macro inputs take the new cones
set touched_nets {}
foreach entry $eco_roots {
  lassign $entry inst_name pin net_name
  set new_net [dict get $net_of $net_name]
  if {$inst_name eq ""} {
    set driver [net_driver [[$block findBTerm $pin] getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "output port $pin has no buffer to take the new cone"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set iterm [[$block findInst $inst_name] findITerm $pin]
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $new_net
  lappend touched_nets $old_net
}

# gates that now drive nothing are swept back to the registers and ports
set removed {}
set work $touched_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register_master $master] || [llength [$inst getITerms]] == 0} {
    continue
  }
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
      set out [$iterm getNet]
      if {[llength [net_loads $out]] > 0 || [llength [$out getBTerms]] > 0} {
        set outputs_used 1
      }
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL" && $input_net ne ""} {
      lappend work $input_net
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Anchors of a new cell: the old cells on its nets, with an isolation buffer standing for
# the driver beside it, and those of its new neighbours, up to three cells out.
proc anchors {inst added_names} {
  set points {}
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 3 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach current $front {
      foreach other [neighbours $current] {
        set name [$other getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[dict exists $::isolated $name]} {
          lappend points [dict get $::isolated $name]
        } elseif {![dict exists $added_names $name]} {
          lappend points [location $other]
        } else {
          lappend next $other
        }
      }
    }
    set front $next
  }
  return $points
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
# A new register stands by the old cells that drive its data cone, or else by the nearest
# register of its clock. The median keeps it by its data when one far input, such as a
# reset, would pull a mean away.
proc median {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $points] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc input_drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
      lappend found [$driver getInst]
    }
  }
  return $found
}

proc data_anchors {inst added_names new_registers} {
  set points {}
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach driver [input_drivers $current] {
        set name [$driver getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[dict exists $::isolated $name]} {
          lappend points [dict get $::isolated $name]
        } elseif {![dict exists $added_names $name]} {
          lappend points [location $driver]
        } elseif {![dict exists $new_registers $name]} {
          lappend next $driver
        }
      }
    }
    set front $next
  }
  return $points
}

proc nearest_register {point names} {
  set best ""
  set best_distance 0
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    lassign [location $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set place [dict create]
set fixed [dict create]
dict for {name point} $isolated {
  dict set place $name $point
  dict set fixed $name 1
}
foreach inst $added {
  set name [$inst getName]
  if {![dict exists $new_registers $name]} {
    continue
  }
  set same_clock [lindex [dict get $new_registers $name] 1]
  set own [data_anchors $inst $added_names $new_registers]
  if {[llength $own] == 0} {
    set points [anchors $inst $added_names]
    if {[llength $points] == 0} {
      error "new register $name connects to no cell of the routed top"
    }
    set own [list [location [nearest_register [median $points] $same_clock]]]
  }
  dict set place $name [median $own]
  dict set fixed $name 1
}
foreach inst $added {
  if {[dict exists $fixed [$inst getName]]} {
    continue
  }
  set points [data_anchors $inst $added_names $new_registers]
  if {[llength $points] == 0} {
    set points [anchors $inst $added_names]
  }
  if {[llength $points] > 0} {
    dict set place [$inst getName] [median $points]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    if {[dict exists $fixed [$inst getName]]} {
      continue
    }
    set points {}
    foreach other [neighbours $inst] {
      if {[dict exists $place [$other getName]]} {
        lappend points [dict get $place [$other getName]]
      } elseif {![dict exists $added_names [$other getName]]} {
        lappend points [location $other]
      }
    }
    if {[llength $points] > 0} {
      dict set place [$inst getName] [median $points]
    }
  }
}

set core [$block getCoreArea]
foreach inst $added {
  if {![dict exists $place [$inst getName]]} {
    error "new cell [$inst getName] has no connection to place it by"
  }
  lassign [dict get $place [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Fill is taken out over a window around each new cell, twice its width on each side and
# one row above and below, which leaves the legalizer room by the cell. Then only the new
# cells are legalized.
set freed {}
proc free_sites {insts} {
  set windows {}
  foreach inst $insts {
    set box [$inst getBBox]
    set reach [expr {2 * [[$inst getMaster] getWidth] + 4 * $::site_width}]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $::row_height}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $::row_height}]]
  }
  set found {}
  foreach inst [$::block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend found $inst
        break
      }
    }
  }
  foreach inst $found {
    lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
    lappend ::freed [$inst getName]
    odb::dbInst_destroy $inst
  }
}

proc legalize_new_cells {} {
  set movable {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![is_fill $inst]} {
      dict set ::added_names $name 1
      lappend movable $inst
    }
  }
  free_sites $movable
  detailed_placement
  check_placement
}

legalize_new_cells

# An added register hangs on the clock net of the nearest old register of its clock.
foreach entry $eco_registers {
  lassign $entry name clock same_clock
  set name [escaped $name]
  lassign [location [$block findInst $name]] x y
  set best ""
  set best_distance 0
  foreach other $same_clock {
    set other_inst [$block findInst $other]
    if {$other_inst eq "NULL" || $other_inst eq ""} {
      continue
    }
    lassign [location $other_inst] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register of the routed top on $clock for $name"
  }
  [[$block findInst $name] findITerm CLK] connect [[$best findITerm CLK] getNet]
  puts [format "%s clocked from the net of %s, %.1f um away" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Repair on the placement's wires, with every old cell and net dont_touch, so that only the
# new cells are sized and only the new nets buffered. A new net that crosses to a far
# register needs buffers for slew.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![is_fill $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![string match "${prefix}*" [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
read_constraints
repair_design -slew_margin $slew_margin
repair_timing -setup_margin 0 -hold_margin $hold_margin
legalize_new_cells

# new wires, and the wires of the nets whose pins changed
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit

# The port budgets take their reference from the clock arrivals when the constraints are
# read, so they are read again on each extraction.
proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS)/route.spef
  read_spef $::env(RESULTS)/route.spef
  read_constraints
}
read_extraction

# A second round on the extracted wires where a new path still misses
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $hold_margin
  legalize_new_cells
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit
  read_extraction
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement

# Old cells go back to their own status, so that the database reads as the flow left it.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getPlacementStatus] ne [dict get $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

report_stage_timing eco $reports 1
report_design_area > $reports/eco_area.rpt
report_check_types -violators > $reports/eco_limits.rpt

set listing [open $reports/eco_cells.rpt w]
set fill_added 0
set cells_added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    if {[is_fill $inst]} {
      incr fill_added
    } else {
      incr cells_added
      puts $listing "added   [$inst getName] [[$inst getMaster] getName]"
    }
  }
}
foreach entry $removed {
  puts $listing "removed [lindex $entry 0] [lindex $entry 1]"
}
close $listing

source $::env(FLOW_DIR)/common/save.tcl

set summary [open $reports/eco_summary.rpt w]
puts $summary [format "cells added         %8d (and %d fill)" $cells_added $fill_added]
puts $summary [format "cells removed       %8d (%d of them fill)" [llength $removed] [llength $freed]]
puts $summary [format "routing violations  %8d" $violations]
puts $summary [format "antenna violations  %8d" $antennas]
puts $summary [format "worst setup slack   %8.1f ps" [sta::worst_slack -max]]
puts $summary [format "worst hold slack    %8.1f ps" [sta::worst_slack -min]]
close $summary
puts [exec cat $reports/eco_summary.rpt]
if {$violations > 0 || $antennas > 0} {
  error "the ECO left $violations routing violations and $antennas antenna violations"
}
