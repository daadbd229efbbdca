# Libraries, design and constraints of one stage, and the tool's hooks where it has any

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# slow corner alone, or slow and fast together from the clock tree on
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  set corners {SS FF}
  define_corners {*}$corners
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner FF $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $::env(DESIGN)
}

# Behind a built tree the port budgets count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
# A stage that reads the constraints only once its wires are estimated sets
# constraints_later, because the port budgets take their reference register from
# the clock arrivals on those wires.
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}
if {![info exists ::constraints_later]} {
  read_constraints
}
source $::env(FLOW_DIR)/common/rc.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set reports $::env(RESULTS)/reports
