# Timing-driven placement at the slow corner. The chains are stitched by location after
# the first pass, and the second pass takes their wires into account.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

# A clock that gets no tree at this level is final already, and the timer takes the block
# views' own tree off an ideal clock, so such clocks are timed as propagated from here on.
if {[llength $clock_skip_nets] > 0} {
  set_propagated_clock [get_ports $clock_skip_nets]
}

# A buffer at each port that switches, as sign-off asks: behind every input but the
# clocks, the ports held constant and the settings' plain stubs, and before every output
# that logic drives rather than a flop. Scan outputs get theirs at the stitch. The buffers are kept from the
# repairs, which would otherwise take some of them out again.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set port_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$net getSigType] ne "SIGNAL" || ($name in $clock_ports && $name ni $sensor_buffered_clocks)
      || $name in $constant_inputs || [matches $name $plain_stubs]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set moved [$net getITerms]
  } else {
    set moved [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] && ![regexp {^(SDF|DFF|BUF|TIE)} [[[$iterm getInst] getMaster] getName]]
        ? $iterm : [continue]}
    }]
  }
  if {[llength $moved] == 0} {
    continue
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_master ${base}_port_buffer]
  set buffered [odb::dbNet_create $block ${base}_port]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $buffered
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  } else {
    [$buffer findITerm A] connect $buffered
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  if {[matches $name $sensor_ports]} {
    lappend pinned [list $buffer $bterm]
    $net setDoNotTouch 1
    $buffered setDoNotTouch 1
  }

  # delay cells behind the port buffer, on nets that the repairs leave alone
  if {[matches $name $sensor_delay_ports]} {
    set driver $buffer
    for {set stage 1} {$stage <= $sensor_delay_count} {incr stage} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $sensor_delay_cell] ${base}_delay${stage}_buffer]
      set delayed [odb::dbNet_create $block ${base}_delay$stage]
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$cell findITerm A] connect [[$driver findITerm Y] getNet]
      [$cell findITerm Y] connect $delayed
      $cell setDoNotTouch 1
      set driver $cell
    }
    $net setDoNotTouch 1
    $buffered setDoNotTouch 1
    for {set stage 1} {$stage <= $sensor_delay_count} {incr stage} {
      [$block findNet ${base}_delay$stage] setDoNotTouch 1
    }
  }
}

# Sensor port buffers stand in the band's lowest free row straight above their pins, and
# stay there, so that every bit and its clock see the same cell and the same stub.
if {[info exists pinned]} {
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list $row [$box yMin]
  }]]
  foreach item $pinned {
    lassign $item buffer bterm
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set spot {}
    foreach entry $rows {
      set row [lindex $entry 0]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + round(double($centre - $width / 2 - [$box xMin]) / $site) * $site}]
      set y [$box yMin]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $occupied {
        lassign $other x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
          set free 0
          break
        }
      }
      if {$free} {
        set spot [list $x $y [$row getOrient]]
        break
      }
    }
    if {$spot eq {}} {
      error "no free row beside pin [$bterm getName]"
    }
    lassign $spot x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  puts "sensor port buffers beside their pins: [llength $pinned]"
}
global_connect

global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/common/stitch.tcl
global_placement -timing_driven -incremental -density $place_density

# The top's AXI output registers in clusters beside their ports' pins
if {[info exists port_register_count]} {
  source $::env(FLOW_DIR)/common/clocks.tcl
  source $::env(FLOW_DIR)/$::env(LEVEL)/port_registers.tcl
  cluster_port_registers [port_register_groups]
  keep_tready_cones
}

# A net under case analysis shows no slew to the repair, but sign-off times the scan_en
# tree and the scan outputs in both modes, so the analysis is lifted while the repair runs.
estimate_parasitics -placement
unset_case_analysis [get_ports $constant_inputs]
foreach pins $constant_pins {
  unset_case_analysis [get_pins $pins]
}
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $constant_inputs]
foreach pins $constant_pins {
  set_case_analysis 0 [get_pins $pins]
}
detailed_placement
improve_placement

# The placer repairs timing only before legalization, so the late paths are repaired
# once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

source $::env(FLOW_DIR)/common/spares.tcl

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report_place.tcl
source $::env(FLOW_DIR)/common/report_timing.tcl
report_stage_timing place $reports

source $::env(FLOW_DIR)/common/save.tcl

# With the project's constraints every endpoint must be timed.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
puts $setup_check
if {$::env(STRICT_SDC) && [regexp {([0-9]+) unconstrained endpoint} $setup_check -> count]} {
  error "$count unconstrained endpoints"
}
