# Partition abstract for the top: pins, supply pins on M6, and every used layer blocked

source $::env(FLOW_DIR)/common/open.tcl

file mkdir $::env(RESULTS)/abstract
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/abstract/$::env(DESIGN).lef
