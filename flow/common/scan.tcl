# Scan flops in place of plain ones. ASAP7's scan flops have only QN, like the DFFHQN and
# DFFLQN that synthesis is limited to, so the stored value and the output keep their sense.
# The cells differ in pins, so each flop is made anew under its own name.

source $::env(FLOW_DIR)/common/open.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
    if {[string match DFF* $master_name]} {
      puts "not a scan flop: [$inst getName] ($master_name)"
      incr plain
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan flops swapped in: $swapped"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

source $::env(FLOW_DIR)/common/save.tcl
