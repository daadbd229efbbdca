# Top pins: sensor ports straight below their partitions, AXI outputs straight above, the
# rest on the west edge beside the north strip with core_clk at its north end

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/placing.tcl

set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign [core_box] core_left core_bottom core_right core_top

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

set placed {}

# Sensor ports reach the partition pins through their own nets, so each stub is a
# straight M5 wire from the south edge, the same for all four partitions.
foreach inst [macros_of hdrf_quad] {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match rx_* $name]} {
      continue
    }
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      error "[$inst getName]/$name does not go straight to a port"
    }
    set port [[lindex $bterms 0] getName]
    place_pin -pin_name $port -layer $pin_layer -location [list [pin_x $iterm] 0] -force_to_die_boundary
    lappend placed $port
  }
}

# AXI port N above partition N's axis_ pins; partition N takes sensor port N
foreach inst [macros_of hdrf_quad] {
  set port_index ""
  foreach bterm [[[$inst findITerm rx_clk] getNet] getBTerms] {
    regexp {^rx_clk([0-9]+)$} [$bterm getName] -> port_index
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regsub {^axis_} $name "axis${port_index}_" port]} {
      continue
    }
    place_pin -pin_name $port -layer $pin_layer -location [list [pin_x $iterm] $die_height] -force_to_die_boundary
    lappend placed $port
  }
}

# West edge, from the north end down, within the north strip
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed $name] < 0 && $name ne "core_clk"
      && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend west $name
  }
}
set west [concat core_clk [lsort -dictionary $west]]
set strip_bottom [expr {[[[lindex [macros_of hdrf_quad] 0] getBBox] yMax] / double($dbu)}]
set pitch [expr {min($west_pin_pitch_max, ($core_top - $strip_bottom) / [llength $west])}]
set pitch [expr {floor($pitch / 0.048) * 0.048}]
if {$pitch < 0.096} {
  error "[llength $west] west pins do not fit beside the north strip"
}
set y [expr {$core_top - $pitch}]
foreach name $west {
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

source $::env(FLOW_DIR)/common/save.tcl
