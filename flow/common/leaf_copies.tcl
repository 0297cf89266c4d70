# LEAF COPIES FOR CLOCK SLEW
# Used by both levels' ECO stages on a routed database, with the timer's slews at both corners.
# A leaf of the tree can serve a register far from its other loads: in engine-eco-2 one leaf buffer served a register
# 87 um away, which read 67.4 ps of clock slew under sign-off, against the limit of 60 ps. A buffer of its own after
# the leaf mended the slew but put the register a whole stage late, over the port skew limit of 44.4 ps (engine-eco-1).
# A pin whose slew passes the limit therefore gets a copy of its leaf buffer, driven from the leaf's own input
# net, so that it stays at the leaf's depth. The copy stands halfway from the nearest pin of that input net to the
# register, which splits the long wire between the two nets. On the engine-eco-2 database with placement parasitics, a
# copy at the register made the input net long and clocked wr_valid 33 ps later than its leaf had, and one halfway 11 ps
# later. The copy also takes the leaf's other sinks that are nearer to it than to the leaf.
# Pin properties come in the library's time unit, ps on this kit.
# Returns the clock nets whose pins changed, whose wires the ECO then removes.
namespace eval ::leaf_copies {}
proc ::leaf_copies::repair {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set copies 0
  set rewired_clock_nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set leaf_net [$iterm getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    set leaf_input [$leaf findITerm A]
    if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"} {
      puts [format "ECO: %s at %.1f ps is not driven by a buffer (%s)" [get_full_name $pin] $slew [$leaf getName]]
      continue
    }

    lassign [[$iterm getInst] getLocation] register_x register_y
    set nearest ""
    foreach other [[$leaf_input getNet] getITerms] {
      lassign [[$other getInst] getLocation] other_x other_y
      set distance [expr {abs($other_x - $register_x) + abs($other_y - $register_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set x [expr {($other_x + $register_x) / 2}]
        set y [expr {($other_y + $register_y) / 2}]
      }
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set copy [odb::dbInst_create $block [$leaf getMaster] "clock_slew_buffer_$copies"]
    set copy_net [odb::dbNet_create $block "clock_slew_$copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [$leaf_input getNet]
    [$copy findITerm Y] connect $copy_net
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED

    set sinks {}
    foreach sink [$leaf_net getITerms] {
      if {[$sink getInst] eq $leaf} {
        continue
      }
      lassign [[$sink getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) < abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y)} {
        lappend sinks $sink
      }
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $copy_net
    }
    lappend rewired_clock_nets $leaf_net [$leaf_input getNet] $copy_net
    set distance [expr {double(abs($leaf_x - $register_x) + abs($leaf_y - $register_y)) / $micron}]
    puts [format "ECO: %s at %.1f ps, %.1f um from %s, gets %s %.1f um away, which takes %d of the leaf's sinks" \
      [get_full_name $pin] $slew $distance [$leaf getName] [$copy getName] \
      [expr {double(abs($x - $register_x) + abs($y - $register_y)) / $micron}] [llength $sinks]]
    incr copies
  }
  puts "ECO: $copies leaf buffers copied for register clock pins over $limit ps"
  return $rewired_clock_nets
}
