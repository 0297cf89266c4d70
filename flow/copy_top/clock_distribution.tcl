# CORE CLOCK DISTRIBUTION
# The core clock reaches the partitions and the top's regions through a trunk and taps of our own, and the tree
# builder is given only the nets below the taps (CTS_ARGS -clk_nets). Left to itself it took the clock from the pin to
# the spine's centre, back to the core mux at the spine's north edge, and out again through balancing buffers, about
# 990 ps at SS to the top's registers, with 194.8 ps between them (top-signoff-9). Here the trunk runs from the pin
# down the channel between engines 0 and 2 to the centre of the spine. From the centre, one arm runs west and one east
# to the outer partitions' clock pins, a third stays at the centre for engines 2 and 3, and the core mux, which stands
# at the centre, drives one tap for each column of the floorplan, and three for each end column, one for each third of
# its height. Every path from the centre to a tap or a partition's mux has the same number of buffers; the clock tree
# hook then balances them at the registers (post_cts.tcl).
namespace eval ::clock_distribution {
  variable block [ord::get_db_block]
  variable micron [[ord::get_db_block] getDbUnitsPerMicron]
  variable master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  # A BUFx24 drives 100 um of M5 and the next one's input in about 15 ps of edge at SS, well inside the clock path's
  # transition limit.
  variable spacing 100.0
  variable tap_nets {}
  variable tap_heads {}
  variable blocks {}
  variable core_box {}
}

proc ::clock_distribution::buffer {name input x y} {
  variable block
  variable master
  variable micron
  set inst [odb::dbInst_create $block $master $name]
  # The net's name differs from the buffer's, since an extracted node named after the net would also read as a pin.
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers from the net's driver towards the end point, every spacing along an L (first along x), count of them at least
proc ::clock_distribution::chain {prefix input from_x from_y to_x to_y count} {
  variable spacing
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max($count, int(ceil($length / $spacing)))}]
  set net $input
  set stage 0
  foreach point [::clock_distribution::path_points $from_x $from_y $to_x $to_y $count 0.0 y 1] {
    incr stage
    set net [::clock_distribution::buffer ${prefix}_$stage $net {*}$point]
  }
  return $net
}

# DETOURS
# The taps and the arms run different lengths of wire from the centre, and balancing them with delay cells alone
# holds at one corner only: a wire's delay changes little between the corners and a cell's nearly halves. With the
# taps balanced at SS by buffers, a register of the east column's lowest tap (518 um of wire) was clocked 190 ps after
# one on the neighbouring tap (388 um and two delay buffers) at FF, against 80 ps before it at SS (top-route-9, first
# run, in a probe that took the platform's default clock wire resistance rather than M5's, so the wire's share is
# overstated). So every tap chain, and every arm, runs the same length of wire as the longest one: odd buffers of a
# shorter chain step aside, across the chain's direction where there is room, and the wire goes out to them and back.
# The points stay off the partitions and inside the core.
proc ::clock_distribution::free {x y} {
  variable blocks
  variable core_box
  lassign $core_box x0 y0 x1 y1
  if {$x < $x0 + 2 || $x > $x1 - 2 || $y < $y0 + 2 || $y > $y1 - 2} {
    return 0
  }
  foreach box $blocks {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 - 3 && $x < $bx1 + 3 && $y > $by0 - 3 && $y < $by1 + 3} {
      return 0
    }
  }
  return 1
}

# Points of a chain of count buffers along an L (first along x), the odd ones before the last moved by swing along axis
proc ::clock_distribution::path_points {from_x from_y to_x to_y count swing axis sign} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set leg [expr {abs($to_x - $from_x)}]
  set points {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set along [expr {$length * $stage / double($count)}]
    if {$along <= $leg} {
      set x [expr {$from_x + ($to_x >= $from_x ? $along : -$along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $leg)}]
    }
    if {$stage % 2 == 1 && $stage < $count} {
      if {$axis eq "x"} {
        set x [expr {$x + $sign * $swing}]
      } else {
        set y [expr {$y + $sign * $swing}]
      }
    }
    lappend points [list $x $y]
  }
  return $points
}

proc ::clock_distribution::path_length {from_x from_y points} {
  set total 0.0
  foreach point $points {
    lassign $point x y
    set total [expr {$total + abs($x - $from_x) + abs($y - $from_y)}]
    set from_x $x
    set from_y $y
  }
  return $total
}

# A chain from the net's driver to the end point whose wire runs target um in all, as near as the room allows.
# Returns the chain's last net and the length that it runs.
proc ::clock_distribution::detour_chain {prefix input from_x from_y to_x to_y count target} {
  set best ""
  set best_length -1.0
  foreach axis {y x} {
    foreach sign {1 -1} {
      # The largest swing whose points are all free, found downwards in steps of 2 um from the one that the length
      # asks for; the length grows with the swing across the chain's direction.
      set low 0.0
      set high 600.0
      for {set step 0} {$step < 40} {incr step} {
        set middle [expr {($low + $high) / 2}]
        set length [::clock_distribution::path_length $from_x $from_y \
          [::clock_distribution::path_points $from_x $from_y $to_x $to_y $count $middle $axis $sign]]
        if {$length < $target} {
          set low $middle
        } else {
          set high $middle
        }
      }
      for {set swing $high} {$swing >= 0} {set swing [expr {$swing - 2.0}]} {
        set points [::clock_distribution::path_points $from_x $from_y $to_x $to_y $count $swing $axis $sign]
        set fits 1
        foreach point [lrange $points 0 end-1] {
          if {![::clock_distribution::free {*}$point]} {
            set fits 0
            break
          }
        }
        if {$fits} {
          break
        }
      }
      if {$swing < 0} {
        set points [::clock_distribution::path_points $from_x $from_y $to_x $to_y $count 0.0 $axis $sign]
      }
      set length [::clock_distribution::path_length $from_x $from_y $points]
      if {$length > $best_length + 0.5 && $length <= $target * 1.02 + 1} {
        set best $points
        set best_length $length
      }
    }
  }
  set net $input
  set stage 0
  foreach point $best {
    incr stage
    set net [::clock_distribution::buffer ${prefix}_$stage $net {*}$point]
  }
  return [list $net $best_length]
}

proc ::clock_distribution::location {iterm} {
  variable micron
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

namespace eval ::clock_distribution {
  if {$master eq "NULL"} {
    error "clock distribution: no BUFx24_ASAP7_75t_L"
  }

  # SPINE AND COLUMNS
  set core [$block getCoreArea]
  set spine_bottom [$core yMin]
  set spine_top [$core yMax]
  set column_edges {}
  set blocks {}
  set core_box [list [expr {double([$core xMin]) / $micron}] [expr {double([$core yMin]) / $micron}] \
    [expr {double([$core xMax]) / $micron}] [expr {double([$core yMax]) / $micron}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend blocks [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
      [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    lappend column_edges [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  set column_edges [lsort -real -unique $column_edges]
  set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $micron}]
  set centre_y [expr {double($spine_bottom + $spine_top) / 2 / $micron}]
  set spine_top [expr {double($spine_top) / $micron}]

  # PORT LOADS
  # The core clock port feeds only the clock muxes: the core mux and one mux for each partition.
  set port_net [[$block findBTerm core_clk] getNet]
  set engine_muxes {}
  set core_mux ""
  foreach iterm [$port_net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {$name eq "u_clock_control/u_core_mux/u_cell"} {
      set core_mux $iterm
    } elseif {[regexp {^u_clock_control/engine\[(\d+)\]\.u_clock_mux/u_cell$} $name -> index]} {
      dict set engine_muxes $index $iterm
    } else {
      error "clock distribution: core_clk reaches $name"
    }
    $iterm disconnect
  }
  if {$core_mux eq "" || [dict size $engine_muxes] == 0} {
    error "clock distribution: the core mux or the partitions' muxes are not on core_clk"
  }

  # TRUNK
  set pin_box [[$block findBTerm core_clk] getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $micron}]
  set entry [::clock_distribution::buffer clock_trunk_0 $port_net $pin_x [expr {$spine_top - 4}]]
  set centre [::clock_distribution::chain clock_trunk $entry $pin_x [expr {$spine_top - 4}] $centre_x $centre_y 1]

  # PARTITION ARMS
  # The partitions stand in three columns of two; each column's muxes share an arm's last buffer.
  set arms {}
  dict for {index iterm} $engine_muxes {
    lassign [::clock_distribution::location $iterm] x y
    dict lappend arms [expr {int(round($x))}] $iterm
  }
  set arm_length 0
  dict for {x iterms} $arms {
    set arm_length [expr {max($arm_length, abs($x - $centre_x))}]
  }
  set arm_buffers [expr {max(1, int(ceil($arm_length / $spacing)))}]
  dict for {x iterms} $arms {
    lassign [::clock_distribution::detour_chain clock_arm_$x $centre $centre_x $centre_y $x $centre_y $arm_buffers \
      $arm_length] net length
    foreach iterm $iterms {
      $iterm connect $net
    }
    puts [format "Clock distribution: arm to x %d runs %.1f um of %.1f" $x $length $arm_length]
  }
  puts [format "Clock distribution: trunk from (%.1f, %.1f) to the spine's centre (%.1f, %.1f), %d arms of %d buffers" \
    $pin_x $spine_top $centre_x $centre_y [dict size $arms] $arm_buffers]

  # CORE MUX AND COLUMN TAPS
  # The mux drives only the taps' first buffers, so the tree builder never sees it; the tree stage's legalization puts
  # it on a site.
  set mux_inst [$core_mux getInst]
  $mux_inst setPlacementStatus PLACED
  $mux_inst setLocation [expr {int(($centre_x + 2) * $micron)}] [expr {int(($centre_y + 2) * $micron)}]
  $core_mux connect $centre
  set core_net [[$mux_inst findITerm Y] getNet]
  # The mux is an AO22x2, too weak for the taps' first buffers and the delay chains that the balancing puts in front
  # of them: behind it, its net took 32.6 fF and 261.7 ps of edge at SS (top-route-8, third run, after the tree stage).
  # A buffer beside the mux drives the taps instead.
  set mux_loads [lmap iterm [$core_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  foreach iterm $mux_loads {
    $iterm disconnect
  }
  set root_net [::clock_distribution::buffer clock_core_root $core_net [expr {$centre_x + 4}] [expr {$centre_y + 2}]]
  foreach iterm $mux_loads {
    $iterm connect $root_net
  }
  set core_net $root_net
  set columns {}
  foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    lassign [::clock_distribution::location $iterm] x y
    set passed 0
    foreach edge $column_edges {
      if {$x > $edge} {
        incr passed
      }
    }
    # The end columns are 0 and the last; a gap between two partition columns joins the column to its west.
    if {$passed == [llength $column_edges]} {
      set column [expr {$passed / 2 + 1}]
    } else {
      set column [expr {($passed + 1) / 2}]
    }
    # The end columns run the die's full height, so each has a tap for each third of it.
    set band 0
    if {$column == 0 || $passed == [llength $column_edges]} {
      set band [expr {min(2, int(3 * ($y - double([$core yMin]) / $micron) / (double([$core dy]) / $micron)))}]
    }
    dict lappend columns "${column}_$band" $iterm
  }
  set tap_length 0
  set tap_points {}
  dict for {tap iterms} $columns {
    set xs [lmap iterm $iterms {lindex [::clock_distribution::location $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [::clock_distribution::location $iterm] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    dict set tap_points $tap [list $x $y]
    set tap_length [expr {max($tap_length, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  set tap_buffers [expr {max(1, int(ceil($tap_length / $spacing)))}]
  dict for {tap iterms} $columns {
    lassign [dict get $tap_points $tap] x y
    foreach iterm $iterms {
      $iterm disconnect
    }
    # Each tap starts with a buffer beside the root, so that the root drives short wires only: the root's own net
    # with the taps' first buffers 100 um out took copies of the root on the mux's net, and the mux's edge stayed at
    # 150.8 ps at SS (top-route-9, first run).
    set head [::clock_distribution::buffer clock_tap_${tap}_0 $core_net [expr {$centre_x + 6}] [expr {$centre_y + 2}]]
    lassign [::clock_distribution::detour_chain clock_tap_$tap $head $centre_x $centre_y $x $y $tap_buffers \
      $tap_length] net length
    foreach iterm $iterms {
      $iterm connect $net
    }
    lappend tap_nets [$net getName]
    lappend tap_heads clock_tap_${tap}_0
    puts [format "Clock distribution: core tap %s at (%.1f, %.1f) um, %d loads, %.1f um of wire of %.1f" $tap $x $y \
      [llength $iterms] $length $tap_length]
  }

  # SHIFT CLOCK NETS
  # The shift phases leave the divider on nets that the placement's repair buffered as data. They are marked as clock
  # nets, so that the tree stage's slew pass holds them too: unbuffered, the wire from the divider to the management
  # mux left its output at 233 ps (top-route-8, a trial).
  proc mark_clock {net} {
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      return
    }
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        mark_clock [[$inst findITerm Y] getNet]
      }
    }
  }
  set marked 0
  foreach inst [$block getInsts] {
    if {[string match {u_clock_control/divider*} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          mark_clock [$iterm getNet]
          incr marked
        }
      }
    }
  }
  if {$marked == 0} {
    error "clock distribution: no divider outputs found"
  }

  # PARTITION CLOCK PINS
  # Each partition's mux, its root gate and the gate's net to the partition's clock pin lie outside the tree builder's
  # nets, so nothing marked that net as a clock net and the slew pass never saw it: the root gates stayed ICGx1 and the
  # partitions' clock pins took 180 ps of edge at SS (top-route-8, third run). The nets from the mux to the pin are
  # marked here.
  set pin_nets 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_clock_control/engine\[\d+\]\.u_(clock_mux|root_gate)/u_cell$} $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setSigType CLOCK
          incr pin_nets
        }
      }
    }
  }
  if {$pin_nets == 0} {
    error "clock distribution: no partition clock muxes or root gates found"
  }

  # TREE BUILDER'S NETS
  # The taps, the management clock, the test clock and every clock gate's output but the partitions' root gates
  set nets $tap_nets
  lappend nets [[[[$block findInst u_clock_control/u_mgmt_mux/u_cell] findITerm Y] getNet] getName]
  lappend nets [[[$block findBTerm test_clk] getNet] getName]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match {u_clock_control/engine*u_root_gate*} [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  # The names go in braces as one word, so that the escapes that the database keeps in them reach the tree builder.
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $nets { }]}"
  puts "Clock distribution: the tree builder gets [llength $nets] nets"
}
