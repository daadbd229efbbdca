# Helpers for macro placement

# Instances of a master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# SRAM corners go on the site grid across and on 2.16 um up, which puts their M4 pins on
# tracks and their edges on row boundaries.
proc snap_x {x} {
  return [expr {round($x / 0.054) * 0.054}]
}
proc snap_y {y} {
  return [expr {round($y / 2.16) * 2.16}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc core_box {} {
  set core [$::block getCoreArea]
  return [list [expr {[$core xMin] / double($::dbu)}] [expr {[$core yMin] / double($::dbu)}] \
    [expr {[$core xMax] / double($::dbu)}] [expr {[$core yMax] / double($::dbu)}]]
}
