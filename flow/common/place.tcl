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
set port_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$net getSigType] ne "SIGNAL" || $name in $clock_ports || $name in $constant_inputs
      || [llength [lmap pattern $plain_stubs {expr {[string match $pattern $name] ? 1 : [continue]}}]] > 0} {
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
}
global_connect

global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/common/stitch.tcl
global_placement -timing_driven -incremental -density $place_density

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
