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
# placement's row check fails on a cell under a blockage (DPL-0004).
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
  puts "Band blockages: [llength $bands] bands closed, $taps tap cells in them removed"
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
