# CLOCK, RESET AND TEST PINS OVER A CHANNEL
# The floorplan puts the seven clock, reset and test pins at the centre of the north edge, over the north row's middle
# partition, where the top has only M7. Their nets then ran south over the partition on the layers beneath it and took
# about 700 overflowed tiles there (top-route-3). Placed over the channel between the north row's west and middle
# partitions in the floorplan, the pins left global placement unconverged (GPL-0305, top-route-3's first and second
# tries), so they move there once global placement is done, before their port buffers are brought to them. The channel
# leads down to the spine on every layer; it is the nearer of the two to the register port, the descriptor dispatch
# and the reset control.
namespace eval ::top_pins {}

proc ::top_pins::move_to_channel {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set west [$block findInst u_engine_0]
  set east [$block findInst u_engine_2]
  if { $west eq "NULL" || $east eq "NULL" } {
    error "control pins: u_engine_0 or u_engine_2 not found"
  }
  if { [$west getOrient] ne "R0" || [$east getOrient] ne "R0" } {
    error "control pins: u_engine_0 and u_engine_2 are not both in the north row"
  }
  # The channel less the rows' halo and a clearance from the partitions' edges
  set keep_out [expr { 1.5 * $micron }]
  set from [expr { [[$west getBBox] xMax] + $keep_out }]
  set to [expr { [[$east getBBox] xMin] - $keep_out }]
  if { $to <= $from } {
    error "control pins: no channel between u_engine_0 and u_engine_2"
  }

  set pins {core_clk mgmt_clk test_clk core_rst_n mgmt_rst_n test_mode scan_en}
  set slots {}
  foreach name {M5 M7} {
    set layer [$tech findLayer $name]
    lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    set first [expr { int(ceil(double($from - $origin) / $step)) }]
    set first [expr { $first + $first % 2 }]
    set last [expr { int(floor(double($to - $origin) / $step)) }]
    for { set track $first } { $track <= $last } { incr track 2 } {
      lappend slots [list [expr { $origin + $track * $step }] $name [$layer getWidth]]
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if { [llength $slots] < [llength $pins] } {
    error "control pins: [llength $pins] pins, [llength $slots] tracks over the channel"
  }
  set length 0.192
  set spacing [expr { double([llength $slots] - 1) / ([llength $pins] - 1) }]
  set index 0
  foreach pin $pins {
    if { [$block findBTerm $pin] eq "NULL" } {
      error "control pins: no port $pin"
    }
    lassign [lindex $slots [expr { int(round($index * $spacing)) }]] position layer width
    place_pin -pin_name $pin -layer $layer -pin_size [list [expr { double($width) / $micron }] $length] \
      -location [list [expr { double($position) / $micron }] [expr { [ord::dbu_to_microns [$die yMax]] - $length / 2 }]] \
      -force_to_die_boundary
    incr index
  }
  puts [format "Control pins: %d pins over the channel from %.3f to %.3f um" [llength $pins] \
    [expr { double($from) / $micron }] [expr { double($to) / $micron }]]
}

# CORE RESET SYNCHRONIZER AT THE DIE'S CENTRE
# The synchronizer's output feeds every link stage's port registers in the same cycle (the read stages' ready on the
# west edge, the write stages' valid on the east edge, the header port) besides the reset control's pipeline flops.
# Global placement drew both of its flops to the north edge beside the reset pin, and with the pins moved to the channel
# the output flop stood at (553, 371) um: 919 um of wire from engine 5's read ready register on the south-west corner,
# -258.3 ps at WC on global route (top-route-10). Once the pins are moved, both flops and their gates go to the die's
# centre, where the spine's middle lies, about 450 um from either edge; the input from the pin has a cycle of its own.
proc ::top_pins::centre_reset_synchronizer {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set moved 0
  foreach inst [$block getInsts] {
    if { [string first u_reset_control/u_core_reset_sync/ [string map {\\ {}} [$inst getName]]] != 0 } {
      continue
    }
    $inst setLocation $centre_x $centre_y
    incr moved
  }
  if { $moved < 2 } {
    error "control pins: the core reset synchronizer has $moved cells, not its two flops at least"
  }
  puts [format "Control pins: %d cells of the core reset synchronizer to (%.1f, %.1f) um" $moved \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
}
