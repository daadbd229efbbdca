# Placement blockages over narrow channels between macros, and between macros and the
# core edge. Rows there are too short for taps, and cells in them crowd the pin routes.
# Rows are cut back from every blockage, or the end caps would land inside it.

proc cut_rows_under {box} {
  lassign $box x0 y0 x1 y1
  foreach row [$::block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set left [$bounds xMin]
    set right [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set sites [expr {($x0 - $left) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $::block ${name}_w $site $left $y $orient HORIZONTAL $sites $site_width
    }
    set start [expr {$left + int(ceil(double($x1 - $left) / $site_width)) * $site_width}]
    set sites [expr {($right - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $::block ${name}_e $site $start $y $orient HORIZONTAL $sites $site_width
    }
  }
}

# The sensor band under the partitions is kept open for the port buffers.
set open_below {}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists sensor_band] && [[$inst getMaster] getName] eq "hdrf_quad"} {
      lappend open_below [lindex $obstacles end]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set limit [expr {round($min_channel * $dbu)}]
set channels {}

foreach first $obstacles {
  lassign $first ax0 ay0 ax1 ay1

  # gaps to the core edge
  if {$ax0 > [$core xMin] && $ax0 - [$core xMin] < $limit} {
    lappend channels [list [$core xMin] $ay0 $ax0 $ay1]
  }
  if {$ax1 < [$core xMax] && [$core xMax] - $ax1 < $limit} {
    lappend channels [list $ax1 $ay0 [$core xMax] $ay1]
  }
  if {$ay0 > [$core yMin] && $ay0 - [$core yMin] < $limit && $first ni $open_below} {
    lappend channels [list $ax0 [$core yMin] $ax1 $ay0]
  }
  if {$ay1 < [$core yMax] && [$core yMax] - $ay1 < $limit} {
    lappend channels [list $ax0 $ay1 $ax1 [$core yMax]]
  }

  # gaps to the next obstacle east and north
  foreach second $obstacles {
    lassign $second bx0 by0 bx1 by1
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$high > $low && $bx0 > $ax1 && $bx0 - $ax1 < $limit} {
      lappend channels [list $ax1 $low $bx0 $high]
    }
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    if {$high > $low && $by0 > $ay1 && $by0 - $ay1 < $limit} {
      lappend channels [list $low $ay1 $high $by0]
    }
  }
}

foreach channel [lsort -unique $channels] {
  odb::dbBlockage_create $block {*}$channel
}
# A halo as around macros, so that no row has its rail on a blockage edge
set halo [expr {round($macro_halo * $dbu)}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    cut_rows_under [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
puts "channel blockages: [llength [lsort -unique $channels]]"
