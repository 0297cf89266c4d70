# Clock slew and hold repair on the routed partition, timed with its extracted parasitics at both corners. Existing
# cells keep their places; only the nets of new cells are routed again, and the result goes to the final report as a
# filled database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::clock_tree_built 1
read_sdc $::env(COPY_ENGINE_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
set_propagated_clock [all_clocks]

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s: setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $when $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
report_slack "before repair"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK SLEW
# A leaf of the tree can serve a register far from its other loads: in engine-eco-2 one leaf buffer served a register
# 87 um away, which read 67.4 ps of clock slew under sign-off, against the limit of 60 ps. A buffer of its own after
# the leaf mended the slew but put the register a whole stage late, over the port skew limit of 44.4 ps (engine-eco-1).
# A pin whose slew passes ECO_CLOCK_SLEW ps therefore gets a copy of its leaf buffer, driven from the leaf's own input
# net, so that it stays at the leaf's depth. The copy stands halfway from the nearest pin of that input net to the
# register, which splits the long wire between the two nets. On the engine-eco-2 database with placement parasitics, a
# copy at the register made the input net long and clocked wr_valid 33 ps later than its leaf had, and one halfway 11 ps
# later. The copy also takes the leaf's other sinks that are nearer to it than to the leaf.
# Pin properties come in the library's time unit, ps on this kit.
set limit $::env(ECO_CLOCK_SLEW)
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
puts "ECO: $copies leaf buffers copied for register clock pins over $::env(ECO_CLOCK_SLEW) ps"

# HOLD
# Hold is repaired to ECO_HOLD_MARGIN. A margin of 10 ps on the partition repaired at 6 ps before routing took 1,663
# buffers, so the margin stays small. With 3 ps, one staging macro's read enable still missed by 0.9 ps under sign-off
# at FF (engine-eco-1), where the macro's single typical view is timed apart from the flow's. With 6 ps one scan input
# missed by 0.9 ps at FF under sign-off (engine-eco-3, the hand-off). With 10 ps the stage took 347 hold buffers in
# place of 79, and sign-off found the same input 3.9 ps short and four more, with setup at SS down from +4.6 to
# +2.4 ps (engine-eco-4, a trial): the flow's view and sign-off's disagree on that input by more than the margin, for a
# reason not yet found (the extracted parasitics are the same), so the margin stays at 6 ps.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# PLACEMENT
# The existing cells are locked, so that only the new buffers move into place: in an earlier round, in which
# legalization also moved neighbours, the router found pins of moved cells without an access point (DRT-1231).
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend new_cells $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of new or resized cells, and the clock nets that lost or gained a register, lose their wires, so that the router
# takes them again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 1] eq [[$inst getMaster] getName]
      && [lindex [dict get $old_cells $name] 0] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net $rewired_clock_nets {
  dict set changed [$net getName] $net
}
set rewired 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [llength $new_cells] new cells, [dict size $changed] nets of new or changed cells, $rewired wires removed"
global_route -end_incremental -allow_congestion

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
