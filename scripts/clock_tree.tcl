# Clock trees of the flat chip: core_clk over every register, each rx_clk to its capture row

source [file join [file dirname [info script]] flat_load.tcl]

open_report clock_tree
set core_insertion_limit [limit CORE_INSERTION_LIMIT 650 max]
set core_skew_limit [limit CORE_SKEW_LIMIT 120 max]
set rx_insertion_limit [limit RX_INSERTION_LIMIT 380 max]
set rx_skew_limit [limit RX_SKEW_LIMIT 60 max]

# Late and early latency of a register's active edge at one corner, from the clock pin
proc latency {pin clock edge corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head [expr {$edge eq "rise" ? "($clock ^)" : "($clock v)"}]
  set side [expr {$edge eq "rise" ? "r" : "f"}]
  set found 0
  foreach row [split $text \n] {
    if {[string first $head $row] == 0 && [regexp " $side (\[-0-9.\]+):(\[-0-9.\]+)" $row -> early late]} {
      set found 1
    }
  }
  if {!$found} {
    cannot_run "no $edge arrival of $clock at [get_full_name $pin] at $corner"
  }
  set offset [expr {$edge eq "rise" ? 0.0 : [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]}]
  return [list [expr {$late - $offset}] [expr {$early - $offset}]]
}

# {pin {owner edge}} of the registers that a clock reaches, SRAMs and other macros left out
proc clock_sinks {clock} {
  set falling {}
  foreach pin [all_registers -fall_clock $clock -clock_pins -edge_triggered] {
    dict set falling [get_full_name $pin] 1
  }
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if {$owner ni $::partitions} {
      set owner top
    }
    dict set sinks $pin [list $owner [expr {[dict exists $falling $name] ? "fall" : "rise"}]]
  }
  return $sinks
}

# min, mean and max of a list, and its spread
proc spread_of {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

proc tree_row {label values} {
  lassign [spread_of $values] low mean high spread
  line [format "  %-12s %7d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] $low $mean $high $spread]
}

proc tree_header {} {
  line [format "  %-12s %7s %9s %9s %9s %9s" registers count min mean max skew]
}

set partitions [env_value PARTITIONS]
if {[catch {
  load_flat
  read_mode_constraints
} error]} {
  cannot_run "$error (see the log)"
}

if {[catch {
  line "Clock trees of the flat chip (ps)"
  print_inputs
  line ""
  line "Latency is the late arrival of each register's active edge, from the clock's pin on the"
  line "top to the register's clock pin, with the 5% derate. Insertion is the largest latency and"
  line "skew the largest less the smallest. The limits hold at SS; FF is shown beside them. SRAM"
  line "clock pins are left out, since they are meant to run 20 to 40 ps ahead of their flops."
  line ""

  # core_clk over the whole chip
  set sinks [clock_sinks core_clk]
  if {[dict size $sinks] == 0} {
    cannot_run "core_clk reaches no register"
  }
  foreach corner {SS FF} {
    set by_owner {}
    set all {}
    dict for {pin place} $sinks {
      lassign $place owner edge
      set late [lindex [latency $pin core_clk $edge $corner] 0]
      dict lappend by_owner $owner $late
      lappend all $late
      if {$corner eq "SS"} {
        if {![info exists latest] || $late > [lindex $latest 0]} {
          set latest [list $late [get_full_name $pin]]
        }
        if {![info exists earliest] || $late < [lindex $earliest 0]} {
          set earliest [list $late [get_full_name $pin]]
        }
      }
    }
    line "core_clk at $corner"
    tree_header
    foreach owner [concat top $partitions] {
      if {[dict exists $by_owner $owner]} {
        tree_row $owner [dict get $by_owner $owner]
      }
    }
    tree_row chip $all
    set core($corner) [spread_of $all]
  }
  line [format "  latest  %.1f at %s" {*}$latest]
  line [format "  earliest %.1f at %s" {*}$earliest]
  line ""
  lassign $core(SS) low mean high skew
  item "core_clk insertion at SS" [expr {$high <= $core_insertion_limit}] \
    [format "%.1f ps over %d registers (at most %s)" $high [dict size $sinks] $core_insertion_limit]
  item "core_clk skew at SS" [expr {$skew <= $core_skew_limit}] \
    [format "%.1f ps (at most %s)" $skew $core_skew_limit]

  # each rx_clk from its pin to the flops that take its sensor port
  foreach rx_clock [lsort [lmap port [get_ports rx_clk*] { get_full_name $port }]] {
    regexp {^rx_clk([0-9]+)$} $rx_clock -> port
    set capture {}
    foreach path_end [find_timing_paths -from [get_ports "rx_data$port\[*\] rx_tag$port\[*\]"] \
        -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      dict set capture [get_property $path_end endpoint_clock_pin] 1
    }
    set capture [dict keys $capture]
    if {[llength $capture] != 68} {
      cannot_run "$rx_clock reaches [llength $capture] capture flops through its port, not 68"
    }
    set falling {}
    foreach pin [all_registers -fall_clock $rx_clock -clock_pins] {
      dict set falling [get_full_name $pin] 1
    }
    line "$rx_clock to its 68 capture flops"
    tree_header
    foreach corner {SS FF} {
      set values {}
      foreach pin $capture {
        set edge [expr {[dict exists $falling [get_full_name $pin]] ? "fall" : "rise"}]
        lappend values [lindex [latency $pin $rx_clock $edge $corner] 0]
      }
      tree_row "capture $corner" $values
      set rx($corner) [spread_of $values]
    }
    set whole {}
    dict for {pin place} [clock_sinks $rx_clock] {
      lappend whole [lindex [latency $pin $rx_clock [lindex $place 1] SS] 0]
    }
    tree_row "all SS" $whole
    line ""
    lassign $rx(SS) low mean high skew
    item "$rx_clock insertion at SS" [expr {$high <= $rx_insertion_limit}] \
      [format "%.1f ps to the capture flops (at most %s)" $high $rx_insertion_limit]
    item "$rx_clock skew at SS" [expr {$skew <= $rx_skew_limit}] \
      [format "%.1f ps over the capture flops (at most %s)" $skew $rx_skew_limit]
  }
} error]} {
  cannot_run "$error (see the log)"
}
finish
