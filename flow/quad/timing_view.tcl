# One timing view of the partition, in a session with only this corner's libraries loaded.
# The views carry no derate: the top applies its own.

source $::env(FLOW_DIR)/common/open.tcl
unset_timing_derate

switch $::env(PARASITICS) {
  extraction {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS)/abstract/$::env(DESIGN)_$::env(CORNER).spef
    read_spef $::env(RESULTS)/abstract/$::env(DESIGN)_$::env(CORNER).spef
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}
set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(RESULTS)/abstract/$::env(DESIGN)_$corner.lib

# Func-only checks
# Every scan flop takes SI while scan_en is 1, so an input whose checks all end on the D
# pins of scan flops has none in shift mode. The view cannot tell the modes apart, so its
# checks on such pins get a when condition, which the top's case analysis on scan_en then
# switches off.
set func_only {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set ends [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1]
  if {$name eq "scan_en" || [llength $ends] == 0 || [llength $ends] >= 1000} {
    continue
  }
  set data_only 1
  foreach end $ends {
    set pin [get_property $end endpoint]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin lib_pin_name] ne "D" || ![string match SDF* $cell]} {
      set data_only 0
      break
    }
  }
  if {$data_only} {
    lappend func_only $name
  }
}

set view $::env(RESULTS)/abstract/$::env(DESIGN)_$corner.lib
set file [open $view r]
set lines [split [read $file] "\n"]
close $file
set pin ""
set conditioned 0
set conditioned_pins {}
set output {}
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  }
  if {$pin in $func_only && [regexp {^\s*timing_type : (setup|hold)_} $line]} {
    lappend output "        when : \"!scan_en\";"
    incr conditioned
    dict incr conditioned_pins $pin
  }
}
set file [open $view w]
puts -nonewline $file [join $output "\n"]
close $file

set report [open $::env(RESULTS)/reports/view_$corner.rpt w]
puts $report "checks conditioned on !scan_en: $conditioned"
dict for {name count} $conditioned_pins {
  puts $report "  $name $count"
}
close $report

# Mean core_clk latency from the pin to the registers at SS, which the top balances the
# partitions' clock pins with. It is taken as the top times it: late, with the 5% derate
# of the constraints, and with a 20 ps edge at the pin from the top's buffer.
if {$corner eq "SS"} {
  source $::env(FLOW_DIR)/common/clocks.tcl
  set_timing_derate -late -cell_delay -net_delay 1.05
  set_input_transition 20 [get_ports core_clk]
  set latency [open $::env(RESULTS)/abstract/$::env(DESIGN)_clock.txt w]
  puts $latency [format "core_clk %.1f" [own_register_mean core_clk]]
  close $latency
}
