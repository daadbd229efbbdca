# core_clk trunk along the north strip, with the tree builder below its taps

set db [ord::get_db]
set clock_net [$block findNet $trunk_clock]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# partition pins on the clock, and the strip above the partitions
set partition_pins {}
set strip_bottom 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $block_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} {
    continue
  }
  lappend partition_pins [list [lindex [pin_centre $iterm] 0] $iterm]
  set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
}
set count [llength $partition_pins]
if {$count == 0 || ($count & ($count - 1)) != 0} {
  error "the trunk needs a power of two of partition pins on $trunk_clock, found $count"
}
set partition_pins [lsort -integer -index 0 $partition_pins]
set trunk_y [expr {($strip_bottom + [[$block getCoreArea] yMax]) / 2}]

# The top's own sinks leave the port before the trunk takes it over. The SRAMs are off the
# net already and come back on the top's tree.
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_sinks $iterm
  }
}

set trunk_cells {}
set trunk_nets [list $trunk_clock]

# A cell and its output net must not share a name, or the written netlist can't be read back.
proc trunk_buffer {name cell x input {net_name ""}} {
  if {$net_name eq ""} {
    set net_name $name
    set name ${name}_buffer
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $::trunk_y
  $inst setPlacementStatus PLACED
  [lindex [input_iterms $inst] 0] connect $input
  set net [odb::dbNet_create $::block $net_name]
  [output_iterm $inst] connect $net
  lappend ::trunk_cells $name
  return $net
}

# Repeaters spread evenly between two drivers on the trunk, no further apart than the spacing
proc repeater_count {from to} {
  return [expr {int(ceil(abs($to - $from) / double($::trunk_spacing * $::dbu))) - 1}]
}

proc trunk_run {net from to} {
  set repeaters [repeater_count $from $to]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set x [expr {$from + ($to - $from) * $k / ($repeaters + 1)}]
    set net [trunk_buffer "$::trunk_clock\_trunk_[llength $::trunk_cells]" $::trunk_buffer $x $net]
    lappend ::trunk_nets [$net getName]
  }
  return $net
}

# A branch splits midway between the middles of its two halves, so that every pin below it
# sees the same length of wire and the same number of repeaters.
proc branch_middle {pins} {
  if {[llength $pins] == 1} {
    return [lindex $pins 0 0]
  }
  set half [expr {[llength $pins] / 2}]
  return [expr {([branch_middle [lrange $pins 0 $half-1]] + [branch_middle [lrange $pins $half end]]) / 2}]
}

proc trunk_branch {net from pins} {
  set to [branch_middle $pins]
  set net [trunk_run $net $from $to]
  if {[llength $pins] == 1} {
    set iterm [lindex $pins 0 1]
    set name "[[$iterm getInst] getName]_$::block_clock_pin"
    set leaf [trunk_buffer ${name}_buffer $::trunk_buffer $to $net $name]
    lappend ::trunk_nets $name
    $iterm disconnect
    $iterm connect $leaf
    lappend ::trunk_leaves [[$iterm getInst] getName]
    return
  }
  set split [trunk_buffer "$::trunk_clock\_split_[llength $::trunk_cells]" $::trunk_split_buffer $to $net]
  lappend ::trunk_nets [$split getName]
  set half [expr {[llength $pins] / 2}]
  trunk_branch $split $to [lrange $pins 0 $half-1]
  trunk_branch $split $to [lrange $pins $half end]
}

# Lengths of wire and cells on the way from a branch's start to its first pin
proc branch_path {from pins} {
  set to [branch_middle $pins]
  set repeaters [repeater_count $from $to]
  set step [expr {abs($to - $from) / ($repeaters + 1)}]
  set path [lrepeat $repeaters [list $step $::trunk_buffer]]
  if {[llength $pins] == 1} {
    return [concat $path [list [list $step $::trunk_buffer]]]
  }
  set half [expr {[llength $pins] / 2}]
  return [concat $path [list [list $step $::trunk_split_buffer]] [branch_path $to [lrange $pins 0 $half-1]]]
}

# root run from the port, the top's tap and the branches
set trunk_leaves {}
set middle [branch_middle $partition_pins]
set root [trunk_run $clock_net $port_x $middle]
set root [trunk_buffer "$trunk_clock\_split_root" $trunk_split_buffer $middle $root]
lappend trunk_nets [$root getName]
set half [expr {$count / 2}]

# The top's tap gets a branch of its own, with the cells and lengths of wire of a partition's,
# folded back and forth about the middle. A chain of cells alone would keep in step with the
# partitions' pins at SS but run ahead of them at FF.
set path [branch_path $middle [lrange $partition_pins 0 $half-1]]
set x $middle
set direction 1
set net $root
foreach step [lrange $path 0 end-1] {
  lassign $step length cell
  set x [expr {$x + $direction * $length}]
  set net [trunk_buffer "$trunk_clock\_fold_[llength $trunk_cells]" $cell $x $net]
  lappend trunk_nets [$net getName]
  set direction [expr {-$direction}]
}
set top_tap [trunk_buffer "$trunk_clock\_top" [lindex $path end 1] [expr {$x + $direction * [lindex $path end 0]}] $net]

trunk_branch $root $middle [lrange $partition_pins 0 $half-1]
trunk_branch $root $middle [lrange $partition_pins $half end]

foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $top_tap
}

# legal places, then held
global_connect
detailed_placement
foreach name $trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
# The top's tap stays free until its delay stages are in, since a buffer can't go behind a
# cell that is kept as it is.
set_dont_touch [get_cells [lsearch -all -inline -not -exact $trunk_cells "[$top_tap getName]_buffer"]]
set_dont_touch [get_nets $trunk_nets]

# wide spacing and the trunk's layers
create_ndr -name trunk_rule -spacing $trunk_rule_spacing
foreach name $trunk_nets {
  assign_ndr -ndr trunk_rule -net $name
}
if {[llength [info commands hook_net_layers]] > 0} {
  hook_net_layers $trunk_nets $trunk_layers
}

# Tree builder on the top's tap and on the other clocks' own nets. The partitions' rx_clk
# stubs stay without a tree.
set tree_roots [list [$top_tap getName]]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name [get_nets -of_objects $source]]
    if {$name ne $trunk_clock && $name ni $clock_skip_nets} {
      lappend tree_roots $name
    }
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $tree_roots {*}$tree_options

estimate_parasitics -placement
hang_srams [lmap item $srams {list [lindex $item 0] $top_tap}] $sram_clock_lead $sram_clock_reach $sram_clock_buffers

# Partition pins onto the mean of the top's registers less the partition's own latency. On the
# estimate the pins still come late, so the top's tap takes delay stages until they are within
# half a stage, and each pin's buffer is then sized.
proc trunk_target {} {
  return [expr {[own_register_mean $::trunk_clock] - [block_clock_latency $::block_clock_pin] - $::block_clock_lead}]
}
proc pin_mean {} {
  return [mean_arrival [lmap name $::trunk_leaves {get_pins $name/$::block_clock_pin}]]
}
set stage 0.0
set delays {}
lassign [[$block findInst "[$top_tap getName]_buffer"] getLocation] tap_x tap_y
while {[pin_mean] - [trunk_target] > $stage / 2} {
  set before [trunk_target]
  lappend delays [insert_buffer -net [$top_tap getName] -buffer_cell $trunk_delay_buffer \
    -buffer_name "$trunk_clock\_delay_buffer" -net_name "$trunk_clock\_delay" \
    -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]]
  estimate_parasitics -placement
  set stage [expr {[trunk_target] - $before}]
  puts [format "delay stage %d on the top's tap: %.1f ps" [llength $delays] $stage]
}
set_dont_touch [get_cells "[$top_tap getName]_buffer [lmap delay $delays {get_full_name $delay}]"]
detailed_placement
estimate_parasitics -placement
tune_block_clocks $block_clock_pin [trunk_target] $sram_clock_buffers
