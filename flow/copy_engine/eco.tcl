# Clock slew and hold repair on the routed partition, timed with its extracted parasitics at both corners. Existing
# cells keep their places and new ones go into the gaps; every net is then routed again in detail from its global
# route (EVERY NET ROUTED AGAIN below), and the result goes to the final report as a filled database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::clock_tree_built 1
read_sdc $::env(COPY_ENGINE_SDC)

# NET NAMES
# A net named as an instance is extracted with nodes (name:index) that also read as pins of that instance, and the
# SPEF reader drops them (STA-1652): engine-route-3's tree stage named its clock net copies after their buffers. Such
# nets take a suffix, and a copy of the SPEF's name map follows.
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend renamed [$net getName]
    $net rename "[$net getName]_net"
  }
}
set parasitics $::env(RESULTS_DIR)/6_0_routed.spef
if {[llength $renamed]} {
  set file [open $parasitics]
  set text [read $file]
  close $file
  set extracted {}
  foreach {match index} [regexp -all -inline -line {^\*D_NET \*(\d+) } $text] {
    dict set extracted $index 1
  }
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [dict exists $extracted $index]
        && [lsearch -exact $renamed $name] >= 0} {
      set line "*$index ${name}_net"
    }
    lappend lines $line
  }
  set parasitics $::env(RESULTS_DIR)/6_0_routed_names.spef
  set file [open $parasitics w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts "ECO: [llength $renamed] nets named as instances take the suffix _net"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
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
# Register clock pins over ECO_CLOCK_SLEW ps get copies of their leaf buffers (leaf_copies.tcl).
source $::env(PROJECT_ROOT)/flow/common/leaf_copies.tcl
set rewired_clock_nets [::leaf_copies::repair $::env(ECO_CLOCK_SLEW)]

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

# EVERY NET ROUTED AGAIN
# The router takes the pin access of the changed design afresh, and a pin of an untouched cell whose kept wires reach
# it where that access no longer allows then stops the route (DRT-1231). On engine-route-3's ECO it stopped so four
# times, each run after the pins before had lost their nets' wires: the SE pins of out_pi[87] and pending_sector_end in
# the source realigner, of destination_job[168] in the destination realigner, and then, with every scan enable net
# routed afresh, the SI pin of write_data[190] in the completion ingress. No new cell stood within 2 um of the first.
# So every signal net loses its wires and keeps its global route, and the detailed route starts from the guides: the
# cells stay where they are.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: every signal net's wires removed ($cleared nets), routed again from the global route"

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
