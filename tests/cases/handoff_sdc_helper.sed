# The helper sourced again, as in the constraints themselves
1a source /opt/signoff/sdc.tcl
