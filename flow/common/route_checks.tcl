# Gates of a routed level: slack against the pending list, unrouted nets, supply pins

proc pending_rows {path} {
  if {![file readable $path]} {
    error "the pending list $path can't be read"
  }
  set file [open $path r]
  set rows {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([^#\s]\S*)\s+(.*)$} $line -> key reason]} {
      lappend rows [list $key $reason]
    }
  }
  close $file
  return $rows
}

# Worst setup and hold slack at each corner. A negative figure passes only under a row of
# the pending list whose key matches the item and whose reason gives the figure to 0.1 ps,
# so a row goes stale as soon as the figure moves.
proc check_route_slack {summary corners pending} {
  if {[llength $corners] == 0} {
    return [list "FAIL slack: the session times no corner"]
  }
  set rows [pending_rows $pending]
  set failures {}
  foreach kind {setup hold} {
    set flag [expr {$kind eq "setup" ? "-max" : "-min"}]
    foreach corner $corners {
      set item "$::env(DESIGN):flow:route_${kind}_$corner"
      set slack [sta::worst_slack -corner $corner $flag]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts $summary [format "%-5s slack at %-3s %11s  %s" $kind $corner "none" $item]
        lappend failures "FAIL slack: $item has no timed path"
        continue
      }
      set figure [format "%.1f ps" $slack]
      set verdict ""
      if {$slack < 0} {
        set verdict "not listed"
        foreach row $rows {
          lassign $row key reason
          if {[string match $key $item] && [string first $figure $reason] >= 0} {
            set verdict "listed"
          }
        }
        if {$verdict ne "listed"} {
          lappend failures "FAIL slack: $item at $figure, not listed with that figure in $pending"
        }
      }
      puts $summary [string trimright [format "%-5s slack at %-3s %11s  %s %s" $kind $corner $figure $item $verdict]]
    }
  }
  return $failures
}

# Every signal net with two or more connections, pins and ports, has a wire.
proc check_unrouted_nets {summary block} {
  set count 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr count
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts $summary [format "unrouted nets       %8d of %d with two or more connections" [llength $unrouted] $count]
  foreach name $unrouted {
    puts $summary "  $name"
  }
  if {[llength $unrouted] == 0} {
    return {}
  }
  return [list "FAIL unrouted nets: [llength $unrouted] of $count, [join [lrange $unrouted 0 19] {, }]"]
}

# Every instance has a power and a ground pin, each on a supply net of its own type, and
# every supply net has special wiring.
proc check_supply_pins {summary block} {
  set count 0
  set open {}
  foreach inst [$block getInsts] {
    set types {}
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr count
      lappend types $type
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend open "$pin on no net"
      } elseif {[$net getSigType] ne $type} {
        lappend open "$pin on [$net getName], a [string tolower [$net getSigType]] net"
      }
    }
    foreach type {POWER GROUND} {
      if {$type ni $types} {
        lappend open "[$inst getName] has no [string tolower $type] pin"
      }
    }
  }

  set supplies {}
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    lappend supplies [$net getName]
    if {[llength [$net getSWires]] == 0} {
      lappend unwired [$net getName]
    }
  }

  puts $summary [format "open supply pins    %8d of %d" [llength $open] $count]
  foreach pin $open {
    puts $summary "  $pin"
  }
  puts $summary [string trimright [format "supply nets         %8d, %d without special wiring %s" \
    [llength $supplies] [llength $unwired] [join $unwired {, }]]]
  set failures {}
  if {[llength $open] > 0} {
    lappend failures "FAIL supply pins: [llength $open] of $count open, [join [lrange $open 0 19] {, }]"
  }
  if {[llength $supplies] == 0} {
    lappend failures "FAIL supply nets: the level has none"
  }
  if {[llength $unwired] > 0} {
    lappend failures "FAIL supply nets without special wiring: [join $unwired {, }]"
  }
  return $failures
}
