# Routed netlist and parasitics for integration

source $::env(FLOW_DIR)/common/open.tcl

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN)
file mkdir $handoff

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $handoff/$design.spef

# Cells without a signal pin (taps, fill, decaps) only make sense with the supplies, so
# they are left out of the logical netlist and kept in the one with supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "left out of the logical netlist: [lsort $physical]"

# netlists
write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/$design.pg.v
