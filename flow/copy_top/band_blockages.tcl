# BANDS BESIDE THE PARTITIONS
# Over a partition the top has only M7, which runs north to south. Cells in the band between a partition and the die
# edge can therefore reach the spine only across the partition, and the global route overflowed there (top-route-2:
# the register port's cells in the band north of engine 0 took 7,238 tiles). Each band, from its partition's west to
# its east edge, is closed to placement once global placement is done; blockages made before it left the placer's
# read-link regions unconverged until its step length overflowed (GPL-0305, top-route-3's first try).
#
# Before each legalization, a movable cell that stands in a band or over a partition moves to the nearest edge that
# leads to a site: the channel or end column beside it, or, over a partition, the spine. Global placement leaves some
# in the bands, and the resize step's wire buffers follow their nets over the partitions, further from a site than the
# detail placement searches (DPL-0036 on 25 buffers, top-route-3's second try).
namespace eval ::top_bands {}

proc ::top_bands::boxes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set partitions {}
  set bands {}
  foreach inst [$block getInsts] {
    if { ![regexp {^u_engine_[0-9]+$} [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    if { [$inst getOrient] eq "R0" } {
      lappend bands [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    } elseif { [$inst getOrient] eq "MX" } {
      lappend bands [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    } else {
      error "band blockages: [$inst getName] stands [$inst getOrient], not R0 or MX"
    }
  }
  if { [llength $partitions] == 0 } {
    error "band blockages: no partition found"
  }
  return [list $partitions $bands]
}

# Moves the movable cells out of the bands and off the partitions; returns the count.
proc ::top_bands::clear { label } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set halo [expr { int(1.08 * $micron) }]
  lassign [::top_bands::boxes] partitions bands
  set core [$block getCoreArea]
  set moved 0
  set travel 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] || ![$inst isPlaced] } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    # The tree builder put the management tree's first buffers beyond the die's north edge, over the band of the
    # partition below its pin (top-route-4, DPL-0036 on 14 buffers): a cell outside the core comes inside it first.
    set inside_x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
    set inside_y [expr { min(max($y, [$core yMin]), [$core yMax] - $height) }]
    if { $inside_x != $x || $inside_y != $y } {
      set travel [expr { $travel + abs($inside_x - $x) + abs($inside_y - $y) }]
      $inst setLocation $inside_x $inside_y
      set x $inside_x
      set y $inside_y
      incr moved
    }
    set target {}
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if { $x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0 } {
        set target [list [list [expr { $x0 - $halo - $width }] $y] [list [expr { $x1 + $halo }] $y]]
        break
      }
    }
    if { $target eq "" } {
      foreach partition $partitions {
        lassign $partition x0 y0 x1 y1 orient
        if { $x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0 } {
          # Over a partition only M7 runs, north to south, so a cell goes to the spine below or above it; a side
          # edge serves only a cell that stands within reach of it, since a cell moved sideways far from its nets
          # pulls them across the partition on tracks that it has none of (top-route-3).
          set spine_y [expr { $orient eq "R0" ? $y0 - $halo - $height : $y1 + $halo }]
          set target [list [list $x $spine_y]]
          set reach [expr { 10 * $micron }]
          if { $x + $width - $x0 <= $reach } {
            lappend target [list [expr { $x0 - $halo - $width }] $y]
          }
          if { $x1 - $x <= $reach } {
            lappend target [list [expr { $x1 + $halo }] $y]
          }
          break
        }
      }
    }
    if { $target eq "" } {
      continue
    }
    set best {}
    set best_distance {}
    foreach point $target {
      lassign $point new_x new_y
      set distance [expr { abs($new_x - $x) + abs($new_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $point
        set best_distance $distance
      }
    }
    $inst setLocation {*}$best
    set travel [expr { $travel + $best_distance }]
    incr moved
  }
  puts [format "Band blockages (%s): %d cells moved out of the bands and off the partitions, %.1f um on average" \
    $label $moved [expr { $moved ? double($travel) / $micron / $moved : 0 }]]
  return $moved
}

# Closes the bands to placement. Their tap cells go too, since no cell stands there to need them, and the detail
# placement's row check fails on a cell under a blockage (DPL-0004). Their rows are cut back to the band's edges as
# well: left in place, they took 406 filler cells up to 222 um from the nearest tap (top-signoff-1).
proc ::top_bands::close {} {
  set block [ord::get_db_block]
  lassign [::top_bands::boxes] partitions bands
  set taps 0
  foreach inst [$block getInsts] {
    if { ![string match TAP_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        odb::dbInst_destroy $inst
        incr taps
        break
      }
    }
  }
  foreach band $bands {
    odb::dbBlockage_create $block {*}$band
  }
  set cut [::top_bands::cut_rows $bands]
  set added [::top_bands::tap_row_ends $bands]
  puts "Band blockages: [llength $bands] bands closed, $taps tap cells in them removed, $cut rows cut at their edges,\
    $added tap cells added at the cut ends"
}

# The short row segments in the channels between two bands kept no tap cell, since the tap pitch put theirs in the
# bands: 412 cells there stood on a well without a tap, and 5 n-wells reached no tap in layout versus schematic
# (top-signoff-2). Each row end that a band cut gets a tap cell of the floorplan's own kind, as the tap cell insertion
# puts one at every row end; returns the number added.
proc ::top_bands::tap_row_ends { bands } {
  set block [ord::get_db_block]
  set master ""
  set taps {}
  foreach inst [$block getInsts] {
    if { [string match TAP_* [$inst getName]] } {
      set master [$inst getMaster]
      lappend taps [$inst getBBox]
    }
  }
  if { $master eq "" } {
    error "band blockages: no tap cell in the floorplan to copy"
  }
  set width [$master getWidth]
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ends {}
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if { [$box yMin] >= $y1 || [$box yMax] <= $y0 } {
        continue
      }
      # A segment west of the band ends at most one site short of it; one east of it starts at most one site on.
      if { [$box xMax] <= $x0 && $x0 - [$box xMax] < [$row getSpacing] } {
        lappend ends [expr { [$box xMax] - $width }]
      }
      if { [$box xMin] >= $x1 && [$box xMin] - $x1 < [$row getSpacing] } {
        lappend ends [$box xMin]
      }
    }
    foreach x $ends {
      set taken 0
      foreach tap $taps {
        if { [$tap xMin] < $x + $width && [$tap xMax] > $x && [$tap yMin] < [$box yMax] && [$tap yMax] > [$box yMin] } {
          set taken 1
          break
        }
      }
      if { $taken } {
        continue
      }
      set inst [odb::dbInst_create $block $master TAP_band_end_$added]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend taps [$inst getBBox]
      incr added
    }
  }
  global_connect
  return $added
}

# Cuts every row that crosses a band into the parts west and east of it, on the row's own sites; returns the number
# of rows cut.
proc ::top_bands::cut_rows { bands } {
  set block [ord::get_db_block]
  set cut 0
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box xMin] >= $x1 || [$box xMax] <= $x0 || [$box yMin] >= $y1 || [$box yMax] <= $y0 } {
        continue
      }
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set direction [$row getDirection]
      set spacing [$row getSpacing]
      lassign [$row getOrigin] origin_x origin_y
      set count [$row getSiteCount]
      odb::dbRow_destroy $row
      set west_count [expr { max(0, ($x0 - $origin_x) / $spacing) }]
      if { $west_count > 0 } {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west_count $spacing
      }
      set skip [expr { ($x1 - $origin_x + $spacing - 1) / $spacing }]
      set east_count [expr { $count - $skip }]
      if { $east_count > 0 } {
        odb::dbRow_create $block ${name}_east $site [expr { $origin_x + $skip * $spacing }] $origin_y $orient \
          $direction $east_count $spacing
      }
      incr cut
    }
  }
  foreach band $bands {
    lassign $band x0 y0 x1 y1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        error "band blockages: row [$row getName] still crosses a band"
      }
    }
  }
  return $cut
}

# Every legalization in the session clears the bands first: the tree's buffers and the repair's follow their nets too.
proc ::top_bands::wrap_legalization {} {
  if { [info commands ::top_bands::stock_detailed_placement] eq "" } {
    rename ::detailed_placement ::top_bands::stock_detailed_placement
    proc ::detailed_placement { args } {
      ::top_bands::clear "legalization"
      ::top_bands::stock_detailed_placement {*}$args
    }
  }
}
