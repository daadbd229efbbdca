# Share of SLVT cells in each level and over the chip, from the routed netlists

source [file join [file dirname [info script]] flat_load.tcl]

open_report slvt
set share_limit [limit SLVT_LIMIT 35 max]

# Threshold flavour by the kit's cell name suffix
proc flavour {name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    return [dict get {L LVT R RVT SL SLVT} $suffix]
  }
  return ""
}

set partitions [env_value PARTITIONS]
if {[catch {
  load_flat 0
} error]} {
  cannot_run "$error (see the log)"
}

if {[catch {
  set counts {}
  set others {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set master [get_property $cell ref_name]
    set owner [lindex [split [get_full_name $cell] /] 0]
    if {$owner ni $partitions} {
      set owner top
    }
    set kind [flavour $master]
    if {$kind eq ""} {
      if {![get_property [get_property $cell liberty_cell] is_memory]} {
        lappend others $master
      }
      continue
    }
    dict incr counts "$owner $kind"
  }
  if {[llength $others] > 0} {
    cannot_run "cells of no known flavour: [lrange [lsort -unique $others] 0 4]"
  }

  line "SLVT share of standard cells (SRAMs left out)"
  line [format "  %-13s %s" QUAD_NETLIST $::env(QUAD_NETLIST)]
  line [format "  %-13s %s" TOP_NETLIST $::env(TOP_NETLIST)]
  line ""
  line [format "%-10s %9s %9s %9s %9s %8s" level LVT RVT SLVT cells "SLVT %"]
  set total {LVT 0 RVT 0 SLVT 0}
  foreach owner [concat top $partitions] {
    set row {}
    set cells 0
    foreach kind {LVT RVT SLVT} {
      set count [expr {[dict exists $counts "$owner $kind"] ? [dict get $counts "$owner $kind"] : 0}]
      dict set row $kind $count
      dict incr total $kind $count
      incr cells $count
    }
    if {$cells == 0} {
      cannot_run "no standard cells in $owner"
    }
    set share($owner) [expr {100.0 * [dict get $row SLVT] / $cells}]
    line [format "%-10s %9d %9d %9d %9d %8.1f" $owner {*}[dict values $row] $cells $share($owner)]
  }
  set cells [tcl::mathop::+ {*}[dict values $total]]
  set share(chip) [expr {100.0 * [dict get $total SLVT] / $cells}]
  line [format "%-10s %9d %9d %9d %9d %8.1f" chip {*}[dict values $total] $cells $share(chip)]
  line ""
  foreach owner [concat top $partitions chip] {
    item "SLVT share of $owner" [expr {$share($owner) <= $share_limit}] \
      [format "%.1f %% (at most %s %%)" $share($owner) $share_limit]
  }
} error]} {
  cannot_run "$error (see the log)"
}
finish
