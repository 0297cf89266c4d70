# CLOCK NET SLEW
# Every pin on a clock path is held to the SDC's clock path transition limit, which OpenSTA checks only on ideal
# clocks, so neither the tree builder nor the repair sees it once the clocks propagate. This pass holds the tree's nets
# to a target under that limit at the slow corner, on the current parasitic estimate. A net over the target keeps its
# depth: a clock gate driving it is sized up, and a buffer that drives several loads gets a copy of itself, driven
# from its own input net, which takes the half of the loads further from it. A buffer with a single load far away gets
# another halfway along, and a mux or other weak driver a buffer beside it; either adds a stage to what lies below, which
# the balancing that follows takes into account. Rounds repeat until no net is over or nothing more can be done.
namespace eval ::clock_nets {
  variable copies 0
}

# The next free name for a copy and its net, past those that an earlier pass on the same database made
proc ::clock_nets::next_name {} {
  variable copies
  set block [ord::get_db_block]
  while {[$block findInst "clock_net_copy_$copies"] ne "NULL" || [$block findNet "clock_net_copy_${copies}_net"] ne "NULL"} {
    incr copies
  }
  set name "clock_net_copy_$copies"
  incr copies
  return $name
}

# The timer's pin of a database pin. The database escapes a slash or a bracket inside a name, as the timer does.
proc ::clock_nets::timing_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL"} {
    error "clock nets: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# A round's summary and what it left over the target; true when nothing is over or nothing more changed
proc ::clock_nets::round_done {summary left over changed} {
  puts "Clock nets: $summary"
  foreach entry $left {
    puts "Clock nets: left over the target: $entry"
  }
  return [expr {!$over || !$changed}]
}

proc ::clock_nets::load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [::clock_nets::timing_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc ::clock_nets::location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc ::clock_nets::split {driver net} {
  variable copies
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  # The loads are split at the median along the wider side of their box, and the copy takes the half whose centre
  # lies further from the driver. The copy stands halfway to that centre, so that the wire is shared between its input
  # net and its own.
  set points [lmap iterm $loads {concat [::clock_nets::location $iterm] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  lassign [$driver getLocation] driver_x driver_y
  set best ""
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$best eq "" || $distance > [lindex $best 0]} {
      set best [list $distance $centre_x $centre_y $group]
    }
  }
  lassign $best distance sum_x sum_y moved
  set name [::clock_nets::next_name]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $output
  foreach point $moved {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  $copy setLocation [expr {($driver_x + $sum_x) / 2}] [expr {($driver_y + $sum_y) / 2}]
  $copy setPlacementStatus PLACED
}

# A buffer of the given master at (x, y) that the net drives, and that takes the given loads of it on a net of its own
proc ::clock_nets::place_buffer {master net loads x y} {
  set block [ord::get_db_block]
  set name [::clock_nets::next_name]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer of the given master that takes every load of the net, at a point between the driver and the loads' centre
proc ::clock_nets::insert {driver net master fraction} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [::clock_nets::location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [$driver getLocation] driver_x driver_y
  set x [expr {int($driver_x + $fraction * ($sum_x / [llength $loads] - $driver_x))}]
  set y [expr {int($driver_y + $fraction * ($sum_y / [llength $loads] - $driver_y))}]
  return [::clock_nets::place_buffer $master $net $loads $x $y]
}

# A buffer of the given master at an input port's pin, taking every load of the port's net. The sign-off constraints
# drive every input through a BUFx4, and on the top that drove the core clock's trunk and its copy, two BUFx24 inputs
# over some 200 um, at 229.6 and 255.4 ps at SS after routing (top-route-11).
proc ::clock_nets::insert_at_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  ::clock_nets::place_buffer $master $net $loads $x $y
}

# Target and limit in ps. Nets whose names match a pattern in skip are left alone. Each input port named in ports
# whose net is over the target gets a buffer at its pin, once. With a master in upsize, a weaker buffer whose single
# load is over the target takes that master before any buffer goes in after it: a BUFx4 delay buffer kept its own
# edge over the target while ten BUFx24 went in after it one by one, each halfway to the last, and the registers behind
# them came up to 250 ps late (top-route-12, first tree stage).
# With keep_helpful set, a buffer that the pass put halfway along a single-load net goes out again when its load's slew
# is still over the target and not at least 10% lower than before it, and that net is left as it was: on top-route-12
# the pass put six BUFx24 in a row on the way to the register port's write data, each with a single load 2 to 3 fF
# away, and the management registers behind them spread 265.1 ps at SS (top-signoff-10).
proc ::clock_nets::repair {target {skip {}} {rounds 10} {ports {}} {upsize {}} {keep_helpful 0}} {
  set block [ord::get_db_block]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock nets: no net on the port $port"
    }
  }
  set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set driven {}
  set halfway [dict create]
  set settled {}
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set over 0
    set changed 0
    set left {}
    set worst_net ""
    set worst 0.0
    foreach port $ports {
      set bterm [$block findBTerm $port]
      set net [$bterm getNet]
      set slew [::clock_nets::load_slew $net]
      if {$slew > $target && [lsearch -exact $driven $port] < 0} {
        incr over
        ::clock_nets::insert_at_port $bterm $buffer
        lappend driven $port
        incr changed
      }
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set name [string map {\\ {}} [$net getName]]
      if {[lsearch -glob $skip $name] >= 0 || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set slew [::clock_nets::load_slew $net]
      if {$slew > $worst} {
        set worst $slew
        set worst_net $name
      }
      if {$slew <= $target} {
        continue
      }
      incr over
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {[string match ICG* $master]} {
        set index [lsearch -exact $gate_sizes $master]
        if {$index >= 0 && $index < [llength $gate_sizes] - 1} {
          set bigger [[ord::get_db] findMaster [lindex $gate_sizes [expr {$index + 1}]]]
          if {$bigger ne "NULL"} {
            $driver swapMaster $bigger
            incr changed
          }
        }
      } elseif {[string match BUF* $master] && [$driver findITerm A] ne "NULL" && $loads >= 2} {
        ::clock_nets::split $driver $net
        incr changed
      } elseif {[string match BUF* $master] && $loads == 1 && $upsize ne "" && $master ne $upsize} {
        $driver swapMaster [[ord::get_db] findMaster $upsize]
        incr changed
      } elseif {$keep_helpful && [string match BUF* $master] && $loads == 1 && [dict exists $halfway [$driver getName]]
                && $slew > 0.9 * [lindex [dict get $halfway [$driver getName]] 1]} {
        # The halfway buffer did not help: its load goes back to the net in front of it, which is left as it is.
        lassign [dict get $halfway [$driver getName]] input_net before
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        dict unset halfway [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend settled [string map {\\ {}} [$input_net getName]]
        incr removed
        incr changed
      } elseif {$keep_helpful && [string match BUF* $master] && $loads == 1 && [lsearch -exact $settled $name] >= 0} {
        lappend left [format "%s (%s, %d load, %.1f ps, a halfway buffer did not help)" $name $master $loads $slew]
      } elseif {[string match BUF* $master] && $loads == 1} {
        set added [::clock_nets::insert $driver $net $buffer 0.5]
        dict set halfway [$added getName] [list $net $slew]
        incr changed
      } elseif {$loads >= 1 && [lsearch -exact $driven $name] < 0} {
        # A mux or another weak cell gets a buffer beside it for all its loads, once.
        ::clock_nets::insert $driver $net $buffer 0.0
        lappend driven $name
        incr changed
      } else {
        lappend left [format "%s (%s, %d loads, %.1f ps)" $name $master $loads $slew]
      }
    }
    set summary [format "round %d, %d nets over %.1f ps (worst %.1f ps on %s), %d changed" \
      $round $over $target $worst $worst_net $changed]
    if {$keep_helpful} {
      append summary ", $removed halfway buffers out so far"
    }
    if {[::clock_nets::round_done $summary $left $over $changed]} {
      break
    }
  }
  estimate_parasitics -placement
}

# On a routed layout, timed with its extracted parasitics: every clock tree pin over the target gets the driver of its
# net sized up, a buffer, a clock gate or an inverter to the next size of its family, in rounds. A buffer that is
# already the largest gets a copy that takes the further half of its loads when it has several, or a buffer halfway
# along when it has one, and any other driver (a shift clock divider flop) a BUFx12f beside it for all its loads. Each
# net is split once, since it keeps its old extracted wire in the timer until it is routed again. A sized-up cell
# keeps its place until the legalisation that follows, and its branch gets a little earlier, which the hold repair
# after it sees. On top-route-12 the tree stage's pass had split a BUFx4 delay buffer with several loads into BUFx4
# copies on the net of the BUFx4 in front of it, and seven pins read up to 89.1 ps at SS after routing against the
# limit of 72 ps (clock_net_copy_299/A); sizing alone then left the divider's flop and inverter driving 80.9 and
# 74.5 ps (the ECO's first tries). Returns the names of the nets that lost loads, whose wires must go.
proc ::clock_nets::upsize_drivers {target {rounds 8}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set families [list \
    {BUFx2 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} \
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} \
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}]
  set buffer [$db findMaster BUFx24_ASAP7_75t_L]
  set beside [$db findMaster BUFx12f_ASAP7_75t_L]
  set rebuilt {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set driver [$output getInst]
      set pin [sta::find_pin "[$driver getName]/[[$output getMTerm] getName]"]
      if {$pin eq "NULL" || ![llength [get_property $pin clocks]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [::clock_nets::timing_pin $iterm]
        set slew [get_property $load slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $load]
        }
        if {$slew > $target} {
          incr over
          if {![dict exists $drivers [$driver getName]] || $slew > [lindex [dict get $drivers [$driver getName]] 2]} {
            dict set drivers [$driver getName] [list $driver $net $slew [get_full_name $load]]
          }
        }
      }
    }
    set changed 0
    set left {}
    dict for {name entry} $drivers {
      lassign $entry driver net slew pin
      set master [[$driver getMaster] getName]
      set bigger ""
      if {[regexp {^([A-Za-z]+x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        foreach family $families {
          set index [lsearch -exact $family $size]
          if {$index >= 0} {
            foreach candidate [lrange $family [expr {$index + 1}] end] {
              set bigger [$db findMaster $candidate$flavour]
              if {$bigger ne "NULL"} {
                break
              }
              set bigger ""
            }
          }
        }
      }
      set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]]
      set net_name [$net getName]
      if {$bigger ne ""} {
        $driver swapMaster $bigger
        incr changed
      } elseif {[string match BUF* $master] && [lsearch -exact $rebuilt $net_name] < 0 && $loads >= 2} {
        ::clock_nets::split $driver $net
        lappend rebuilt $net_name
        incr changed
      } elseif {[string match BUF* $master] && [lsearch -exact $rebuilt $net_name] < 0 && $loads == 1} {
        ::clock_nets::insert $driver $net $buffer 0.5
        lappend rebuilt $net_name
        incr changed
      } elseif {![string match BUF* $master] && [lsearch -exact $rebuilt $net_name] < 0} {
        ::clock_nets::insert $driver $net $beside 0.0
        lappend rebuilt $net_name
        incr changed
      } else {
        lappend left [format "%s (%s, %d loads, %.1f ps at %s)" $name $master $loads $slew $pin]
      }
    }
    set summary [format "routed round %d, %d pins over %.1f ps (worst %.1f ps at %s), %d drivers changed" \
      $round $over $target $worst $worst_pin $changed]
    if {[::clock_nets::round_done $summary $left $over $changed]} {
      break
    }
  }
  return $rebuilt
}
