# Synthesis of one level, run by gatesyn with the settings that tools/flow.mk exports

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(NUM_THREADS)

# Flip-flops stay LVT and must have a scan twin, because the flow swaps them for SDFH/SDFL.
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written, so that the equivalence and rtl checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_tie_cells -per_port

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells_by_module.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
