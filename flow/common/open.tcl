# Libraries, design and constraints of one stage

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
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

read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/rc.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set reports $::env(RESULTS)/reports
