# Top grid: rails and M5/M6 straps under the top's own cells, M7 straps over everything
# down to the partitions' M6 pins, and an M8/M9 mesh for the bumps

source $::env(FLOW_DIR)/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.96 -spacing 1.165 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.96 -spacing 1.165 -pitch 6.25 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the kit's cut spacing, so these pitches are set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins join the M7 straps that cross them. Each partition
# draws a quarter of the chip's current through its M6 pins, so it gets M7 straps three
# times as dense as the top's own, each joined to the M8 mesh.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {hdrf_quad} -halo 0
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.256 -pitch 3.6 -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.114

# estimator RAMs: M4 supply bars joined from M5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

source $::env(FLOW_DIR)/common/save.tcl
