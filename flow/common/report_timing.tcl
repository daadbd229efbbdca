# Slack by clock and the worst distinct paths of a stage, into reports/STAGE_timing.rpt

proc cell_is_buffer {pin} {
  set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

# Logic levels and buffers of a path, counted at the output pin of each cell after the launch
proc path_depth {path_end} {
  set levels 0
  set buffers 0
  set points [lrange [get_property $path_end points] 1 end]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    if {[cell_is_buffer $pin]} {
      incr buffers
    } else {
      incr levels
    }
  }
  return [list $levels $buffers]
}

proc point_name {pin} {
  set name [get_full_name $pin]
  return [regsub {/(QN?|CLK|D|SI|SE)$} $name ""]
}

# bus bits fold into one family, so that ten bits of a register count once
proc family {name} {
  return [regsub -all {\[[0-9]+\]} $name {[*]}]
}

# Worst and total negative slack by capture clock, each endpoint counted once
proc slack_by_clock {kind} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 500000 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" ? "max_delay" : [get_name $clock]}]
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $clock $pin] || $slack < [dict get $worst $clock $pin]} {
      dict set worst $clock $pin $slack
    }
  }
  set rows {}
  foreach clock [lsort [dict keys $worst]] {
    set slacks [dict values [dict get $worst $clock]]
    set total 0.0
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend rows [list $clock [tcl::mathfunc::min {*}$slacks] $total $failing [llength $slacks]]
  }
  return $rows
}

proc report_stage_timing {stage reports {with_hold 0}} {
  set out [open $reports/${stage}_timing.rpt w]
  set kinds max
  if {$with_hold} {
    lappend kinds min
  }
  foreach kind $kinds {
    puts $out [format "%s slack by capture clock (ps)" [expr {$kind eq "max" ? "Setup" : "Hold"}]]
    puts $out [format "%-12s %9s %11s %8s %8s" clock worst total failing ends]
    foreach row [slack_by_clock $kind] {
      lassign $row clock worst total failing count
      puts $out [format "%-12s %9.1f %11.1f %8d %8d" $clock $worst $total $failing $count]
    }
    puts $out ""
  }

  puts $out "Ten worst distinct setup paths (bus bits folded)"
  puts $out [format "%8s %6s %7s  %s" slack levels buffers "start -> end"]
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [point_name [get_property $path_end startpoint]]
    set end [point_name [get_property $path_end endpoint]]
    set key "[family $start] [family $end]"
    if {[lsearch -exact $seen $key] >= 0} {
      continue
    }
    lappend seen $key
    lassign [path_depth $path_end] levels buffers
    puts $out [format "%8.1f %6d %7d  %s -> %s" [get_property $path_end slack] $levels $buffers $start $end]
    if {[llength $seen] == 10} {
      break
    }
  }

  # SLVT share of the level's cells, held below the settings' cap so that late repair has
  # room within the specification's limit
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  puts $out ""
  puts $out [format "SLVT share %.1f %% of %d cells (at most %s %%)" $share $cells $::slvt_share_max]
  close $out
  puts [exec cat $reports/${stage}_timing.rpt]
  if {$share > $::slvt_share_max} {
    error [format "SLVT share %.1f %% is over the cap of %s %%" $share $::slvt_share_max]
  }
}
