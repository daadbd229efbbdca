# Chain 14 listed on a scan output that the netlist lacks
s/^\(14  *scan_in\[14\]  *\)scan_out\[14\]/\1scan_out[15]/
