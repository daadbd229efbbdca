# Capture of the four sensor ports at their partitions' pin flops, bit by bit, at SS and FF

source [file join [file dirname [info script]] flat_load.tcl]

open_report port_capture
set spread_limit [limit SPREAD_LIMIT 60 max]
set min_slack [limit MIN_SLACK 0 min]

proc bits_of {port} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "rx_data$port\[$bit\]"
  }
  lappend names "rx_tag$port\[0\]" "rx_tag$port\[1\]"
  foreach name $names {
    if {[get_ports -quiet $name] eq ""} {
      cannot_run "no port $name"
    }
  }
  return $names
}

# {endpoint {slack data clock}} of each flop that the bit reaches
proc capture_paths {name corner delay} {
  set found {}
  foreach path_end [find_timing_paths -from [get_ports $name] -corner $corner -path_delay $delay \
      -group_path_count 16 -endpoint_path_count 1] {
    set start [ps [[[$path_end path] start_path] arrival]]
    set data [expr {[get_property $path_end arrival] - $start}]
    set clock [ps [$path_end target_clk_delay]]
    dict set found [get_full_name [get_property $path_end endpoint]] \
      [list [get_property $path_end slack] $data $clock]
  }
  return $found
}

# {rows instance problems} of one port, a row being bit, edge and, at SS then FF, setup
# slack, hold slack, data and clock
proc port_rows {port} {
  set falling {}
  foreach pin [all_registers -fall_clock rx_clk$port -data_pins] {
    dict set falling [get_full_name $pin] 1
  }
  set rows {}
  set instances {}
  set problems {}
  foreach name [bits_of $port] {
    foreach corner {SS FF} {
      set setup($corner) [capture_paths $name $corner max]
      set hold($corner) [capture_paths $name $corner min]
    }
    set ends [lsort [dict keys $setup(SS)]]
    set edges [lmap end $ends { expr {[dict exists $falling $end] ? "fall" : "rise"} }]
    if {[lsort $edges] ne {fall rise}} {
      lappend problems "$name reaches [llength $ends] flops ($edges)"
      continue
    }
    foreach end $ends edge $edges {
      lappend instances [lindex [split $end /] 0]
      set row [list $name $edge]
      foreach corner {SS FF} {
        if {![dict exists $setup($corner) $end] || ![dict exists $hold($corner) $end]} {
          lappend problems "$name to $end untimed at $corner"
          break
        }
        lassign [dict get $setup($corner) $end] slack data clock
        lappend row $slack [lindex [dict get $hold($corner) $end] 0] $data $clock
      }
      if {[llength $row] == 10} {
        lappend rows $row
      }
    }
  }
  return [list $rows [lsort -unique $instances] $problems]
}

if {[catch {
  load_flat
  read_mode_constraints
} error]} {
  cannot_run "$error (see the log)"
}

if {[catch {
  set csv [open [file join [env_value REPORT_DIR] port_capture.csv] w]
  puts $csv "port,instance,bit,edge,corner,setup_ps,hold_ps,data_ps,clock_ps,data_to_clock_ps"

  line "Sensor port capture (ps)"
  print_inputs
  line ""
  line "Each bit of rx_data and rx_tag is captured by a rising-edge and a falling-edge flop in its"
  line "partition. Data (die pin to D) and clock (rx_clk pin to CLK) come from the setup paths, late"
  line "data against early clock, so D-C is what setup sees. The spread is the largest D-C less the"
  line "smallest over the 34 bits of one edge at one corner, and must stay within $spread_limit ps."
  line "Every capture slack must be above $min_slack ps."
  line ""

  set ports {}
  foreach rx_clock [get_ports rx_clk*] {
    if {[regexp {^rx_clk([0-9]+)$} [get_full_name $rx_clock] -> port]} {
      lappend ports $port
    }
  }
  set ports [lsort -integer $ports]
  if {[llength $ports] != [llength [env_value PARTITIONS]]} {
    cannot_run "[llength $ports] sensor ports for [llength [env_value PARTITIONS]] partitions"
  }

  foreach port $ports {
    lassign [port_rows $port] rows instances problems
    if {[llength $problems] > 0 || [llength $instances] != 1} {
      item "port $port capture flops" 0 "[llength $problems] problems [lrange $problems 0 2], partitions $instances"
      continue
    }
    set instance [lindex $instances 0]

    line "Port $port (rx_data$port, rx_tag$port) into $instance"
    line [format "%-13s %-4s %9s %8s %9s %8s %8s %8s %7s %7s" bit edge "setup SS" "hold SS" "setup FF" \
      "hold FF" "data SS" "clock SS" "D-C SS" "D-C FF"]
    set worst(setup) ""
    set worst(hold) ""
    set skews {}
    foreach row $rows {
      lassign $row name edge setup_ss hold_ss data_ss clock_ss setup_ff hold_ff data_ff clock_ff
      line [format "%-13s %-4s %9.1f %8.1f %9.1f %8.1f %8.1f %8.1f %7.1f %7.1f" $name $edge $setup_ss $hold_ss \
        $setup_ff $hold_ff $data_ss $clock_ss [expr {$data_ss - $clock_ss}] [expr {$data_ff - $clock_ff}]]
      foreach corner {SS FF} setup_slack [list $setup_ss $setup_ff] hold_slack [list $hold_ss $hold_ff] \
          data [list $data_ss $data_ff] clock [list $clock_ss $clock_ff] {
        set skew [expr {$data - $clock}]
        puts $csv [format "%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f" $port $instance $name $edge $corner \
          $setup_slack $hold_slack $data $clock $skew]
        dict lappend skews "$edge $corner" $skew
        foreach check {setup hold} slack [list $setup_slack $hold_slack] {
          if {$worst($check) eq "" || $slack < $worst($check)} {
            set worst($check) $slack
          }
        }
      }
    }

    # spread over the 34 bits of each edge and corner
    set widest 0
    set spreads {}
    foreach key [lsort [dict keys $skews]] {
      set values [dict get $skews $key]
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      lappend spreads "$key [format %.1f $spread]"
      set widest [expr {max($widest, $spread)}]
    }
    line "spread of D-C by edge and corner: [join $spreads {, }]"
    line ""
    set lowest [expr {min($worst(setup), $worst(hold))}]
    item "port $port capture slack" [expr {$lowest > $min_slack}] \
      [format "worst setup %.1f ps, hold %.1f ps over %d flops at SS and FF (above %s)" \
        $worst(setup) $worst(hold) [llength $rows] $min_slack]
    item "port $port data-to-clock spread" [expr {$widest <= $spread_limit}] \
      [format "widest %.1f ps (at most %s)" $widest $spread_limit]
  }
  close $csv
} error]} {
  cannot_run "$error (see the log)"
}
finish
