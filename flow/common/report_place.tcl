# Placement results: slack with the derates and uncertainty, cells by threshold, scan_en tree

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/place_paths.rpt
report_check_types -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]

set cells 0
array set flavour {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}

# scan_en: buffers behind the port and the largest fanout of any of their nets
set tree_buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master_name] || [string match INV* $master_name]} {
        incr tree_buffers
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
}

set summary [open $reports/place_summary.rpt w]
puts $summary [format "worst setup slack   %8.1f ps" $worst]
puts $summary [format "total negative      %8.1f ps" $total]
puts $summary [format "cells               %8d" $cells]
foreach vt {L R SL} {
  puts $summary [format "%-4s cells           %8d  %5.1f %%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / max(1, $cells)}]]
}
puts $summary [format "scan_en buffers     %8d, widest net %d loads" $tree_buffers $widest]
close $summary
puts [exec cat $reports/place_summary.rpt]

if {$flavour(SL) > 0.35 * $cells} {
  puts "SLVT share over 35%"
}
