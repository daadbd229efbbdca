# Partition SRAMs: bank pairs above the south band, aligner banks at the side edges

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/quad/settings.tcl
source $::env(FLOW_DIR)/common/placing.tcl

set banks [macros_of fakeram7_256x32]
set aligners [macros_of fakeram_256x128]
if {[llength $banks] != 8 || [llength $aligners] != 3} {
  error "expected 8 banks and 3 aligner banks, found [llength $banks] and [llength $aligners]"
}
lassign [core_box] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $aligners 0]] aligner_width aligner_height

# Lane k owns banks 2k and 2k+1. Each pair faces inward: the west bank is mirrored so that
# its pins face the east one, and the pair's logic sits between them.
set bank_y [snap_y [expr {$core_bottom + $south_band}]]
set quarter [expr {$core_width / 4.0}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [snap_x [expr {$core_left + $pair * $quarter + $pair_spacing / 2.0}]]
  set east_x [snap_x [expr {$core_left + ($pair + 1) * $quarter - $pair_spacing / 2.0 - $bank_width}]]
  place_fixed [lindex $banks [expr {2 * $pair}]] $west_x $bank_y MY
  place_fixed [lindex $banks [expr {2 * $pair + 1}]] $east_x $bank_y R0
}

# Aligner banks turn their pins towards the lanes in the middle.
set aligner_y [snap_y [expr {$bank_y + $bank_height + 2 * $macro_halo}]]
set upper_y [snap_y [expr {$aligner_y + $aligner_height + 2 * $macro_halo}]]
if {$upper_y + $aligner_height > $core_top} {
  error "the west aligner column does not fit under the north edge"
}
set west_x [snap_x $core_left]
set east_x [expr {floor(($core_right - $aligner_width) / 0.054) * 0.054}]
place_fixed [lindex $aligners 0] $west_x $aligner_y MY
place_fixed [lindex $aligners 1] $west_x $upper_y MY
place_fixed [lindex $aligners 2] $east_x $aligner_y R0

source $::env(FLOW_DIR)/common/channels.tcl
source $::env(FLOW_DIR)/common/taps.tcl

source $::env(FLOW_DIR)/common/save.tcl
