# The route stage's gates on a routed level with one fault of CASE: good, unrouted, supply or slack

set constraints_later 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/route_checks.tcl
read_spef $::env(RESULTS)/route.spef
read_constraints

# The slack case comes in through a constraints file with more uncertainty.
switch $::env(CASE) {
  good -
  slack {}
  unrouted {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
          && [llength [$net getITerms]] >= 2} {
        puts "case: wire of [$net getName] removed"
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  supply {
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm VDD]
      if {![[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        puts "case: [$inst getName]/VDD disconnected"
        $iterm disconnect
        break
      }
    }
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

set pending signoff/pending
if {[info exists ::env(ROUTE_PENDING)]} {
  set pending $::env(ROUTE_PENDING)
}
set failures [concat \
  [check_route_slack stdout $corners $pending] \
  [check_unrouted_nets stdout $block] \
  [check_supply_pins stdout $block]]
if {[llength $failures] > 0} {
  puts [join $failures "\n"]
  error "the routed level fails [llength $failures] gates"
}
puts "PASS every gate of the routed level"
