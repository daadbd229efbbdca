# Flat chip for the timer, with the report and verdict procedures of the flat checks

set failures 0
set report ""
set check_name ""

# report and verdict
proc open_report {name} {
  set ::check_name $name
  set folder [env_value REPORT_DIR]
  file mkdir $folder
  set ::report [open [file join $folder $name.rpt] w]
}

proc line {{text ""}} {
  puts $text
  if {$::report ne ""} {
    puts $::report $text
  }
}

proc item {name ok value} {
  line [format "%-4s %-46s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value]
  if {!$ok} {
    incr ::failures
  }
}

# A check that can't run ends here with exit 2, never as a pass.
proc cannot_run {why} {
  line "FAIL $::check_name: cannot run: $why"
  if {$::report ne ""} {
    close $::report
  }
  exit 2
}

proc finish {} {
  if {$::failures == 0} {
    line "PASS $::check_name"
  } else {
    line "FAIL $::check_name: $::failures items missed"
  }
  close $::report
  exit [expr {$::failures == 0 ? 0 : 1}]
}

# inputs
proc env_value {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [env_value $name]
  if {![file readable $path] || [file size $path] == 0} {
    cannot_run "$name ($path) is missing or empty"
  }
  return $path
}

# A limit of the specification, which the environment may tighten but never loosen.
# kind is max for an upper bound and min for a lower one.
proc limit {name spec kind} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $spec
  }
  set value $::env($name)
  if {![string is double -strict $value]} {
    cannot_run "$name=$value is not a number"
  }
  if {($kind eq "max" && $value > $spec) || ($kind eq "min" && $value < $spec)} {
    cannot_run "$name=$value is looser than the specification's $spec"
  }
  return $value
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Nets that join a driver to a load but got no wire from the SPEF of that corner. The
# timer's own annotation count looks at one corner only, so every net is asked at both.
proc parasitic_gaps {corner} {
  set gaps {}
  foreach net [get_nets -hierarchical *] {
    with_output_to_variable text { report_net -corner $corner -digits 6 $net }
    if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> wire]} {
      lappend gaps "[get_full_name $net] (unreadable report)"
    } elseif {$wire == 0 && [regexp {Number of drivers: [1-9]} $text] && [regexp {Number of loads: [1-9]} $text]} {
      lappend gaps [get_full_name $net]
    }
  }
  return $gaps
}

# Libraries of both corners, both netlists linked at the top, and each level's parasitics
# on its own instances
proc load_flat {{parasitics 1}} {
  set partitions [env_value PARTITIONS]
  foreach corner {SS FF} {
    set libraries($corner) [env_value LIBS_$corner]
    foreach library $libraries($corner) {
      if {![file readable $library]} {
        cannot_run "library $library is missing"
      }
    }
  }
  foreach name {QUAD_NETLIST TOP_NETLIST} {
    set path($name) [input_file $name]
  }
  if {$parasitics} {
    foreach name {QUAD_SPEF_SS QUAD_SPEF_FF TOP_SPEF_SS TOP_SPEF_FF} {
      set path($name) [input_file $name]
    }
  }

  define_corners SS FF
  foreach corner {SS FF} {
    foreach library $libraries($corner) {
      read_liberty -corner $corner $library
    }
  }
  read_verilog $path(QUAD_NETLIST)
  read_verilog $path(TOP_NETLIST)
  if {![link_design -no_black_boxes hdrf_top]} {
    cannot_run "the netlists don't link: a cell is in no library"
  }
  foreach instance $partitions {
    if {[get_cells -quiet $instance] eq "" || ![get_property [get_cells $instance] is_hierarchical]} {
      cannot_run "no partition $instance in the linked top"
    }
  }
  if {!$parasitics} {
    return
  }

  foreach corner {SS FF} {
    read_spef -corner $corner $path(TOP_SPEF_$corner)
    foreach instance $partitions {
      read_spef -corner $corner -path $instance $path(QUAD_SPEF_$corner)
    }
  }
  foreach corner {SS FF} {
    set gaps [parasitic_gaps $corner]
    if {[llength $gaps] > 0} {
      cannot_run "[llength $gaps] nets have no parasitics at $corner, first [lrange $gaps 0 4]"
    }
  }
}

# The top's constraints of the mode, behind the built trees
proc read_mode_constraints {} {
  set ::clock_tree_built 1
  read_sdc [input_file SDC]
  set_propagated_clock [all_clocks]
  partition_crossings
}

# Each partition bounds its own crossings between rx_clk and core_clk to one core_clk
# period in either mode and checks no hold there. The top's constraints leave these paths
# to the partition, so the flat view restates them under the top's clock names.
proc partition_crossings {} {
  set bound [get_property [get_clocks core_clk] period]
  foreach clock [get_clocks rx_clk*] {
    set_max_delay $bound -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
  }
  set ::crossing_bound $bound
}

proc print_inputs {} {
  foreach name {QUAD_NETLIST TOP_NETLIST QUAD_SPEF_SS QUAD_SPEF_FF TOP_SPEF_SS TOP_SPEF_FF SDC} {
    if {[info exists ::env($name)]} {
      line [format "  %-13s %s" $name $::env($name)]
    }
  }
}
