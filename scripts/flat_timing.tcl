# Setup and hold of the flat chip in one mode at SS and FF

source [file join [file dirname [info script]] flat_load.tcl]

set mode [env_value MODE]
open_report flat_timing_$mode
set min_slack [limit MIN_SLACK 0 min]
set path_count 10

proc clock_of {path_end} {
  set clock [get_property $path_end endpoint_clock]
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

proc group_of {path_end} {
  if {[catch {$path_end path_group_name} group] || $group eq ""} {
    return [clock_of $path_end]
  }
  return $group
}

# A path that starts or ends at one of the top's ports counts from the mean clock arrival.
proc at_port {path_end} {
  return [expr {[get_property [get_property $path_end startpoint] is_port]
    || [get_property [get_property $path_end endpoint] is_port]}]
}

proc path_line {path_end} {
  return [format "%9.1f  %-9s %s -> %s" [get_property $path_end slack] [clock_of $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

if {[catch {
  load_flat
  read_mode_constraints
} error]} {
  cannot_run "$error (see the log)"
}

if {[catch {
  line "Flat timing, mode $mode (ps)"
  print_inputs
  line "The partitions' crossings between rx_clk and core_clk are bounded to [format %g $::crossing_bound] ps"
  line "without hold, as the partition's own constraints bound them. Port budgets count from the"
  line "mean clock arrival over every register of the chip, the partitions' included, while the"
  line "top's own sign-off counts its own registers only, so port paths can differ from that run."
  line ""

  set boundary {}
  foreach instance [env_value PARTITIONS] {
    set boundary [concat $boundary [get_pins $instance/*]]
  }

  set results {}
  foreach corner {SS FF} {
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $worst] == 0} {
        cannot_run "no $check paths at $corner"
      }
      set wns [get_property [lindex $worst 0] slack]

      # failing endpoints, each counted once, by capture clock
      set failing [find_timing_paths -corner $corner -path_delay $delay -slack_max $min_slack \
        -group_path_count 10000000 -endpoint_path_count 1]
      set count 0
      set ports 0
      set tns 0.0
      set by_group [dict create]
      foreach path_end $failing {
        set slack [get_property $path_end slack]
        if {$slack >= $min_slack} {
          continue
        }
        incr count
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
        }
        dict incr by_group [group_of $path_end]
        incr ports [at_port $path_end]
      }
      lappend results [list $corner $check $wns $tns $count]

      line "$check at $corner: WNS [format %.1f $wns], TNS [format %.1f $tns], $count failing endpoints, $ports of them on port paths"
      foreach path_end $worst {
        set group [group_of $path_end]
        set failed [expr {[dict exists $by_group $group] ? [dict get $by_group $group] : 0}]
        line [format "  %-12s worst %9.1f  failing %6d" $group [get_property $path_end slack] $failed]
      }

      # worst paths through the partitions' pins
      set crossing [find_timing_paths -corner $corner -path_delay $delay -through $boundary \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
      line "  worst paths across the partition boundary"
      foreach path_end [lrange $crossing 0 [expr {$path_count - 1}]] {
        line "  [path_line $path_end]"
      }
      line ""
    }
  }

  line [format "%-6s %-6s %10s %12s %9s" check corner WNS TNS failing]
  foreach row $results {
    lassign $row corner check wns tns count
    line [format "%-6s %-6s %10.1f %12.1f %9d" $check $corner $wns $tns $count]
  }
  line ""
  foreach row $results {
    lassign $row corner check wns tns count
    item "$mode $check at $corner" [expr {$wns >= $min_slack && $count == 0}] \
      [format "WNS %.1f ps, TNS %.1f ps, %d failing (at least %s ps)" $wns $tns $count $min_slack]
  }
} error]} {
  cannot_run "$error (see the log)"
}
finish
