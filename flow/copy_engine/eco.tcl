# Electrical and hold repair on the routed partition, timed with its extracted parasitics at both corners. Only the nets of new and
# moved cells are routed again, and the result goes to the final report as a filled database.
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

# REPAIR
set block [ord::get_db_block]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Slew and load limits first, with 10% to spare, since extraction reads some long scan and port nets a little slower
# than the flow's estimates did.
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Hold is repaired to ECO_HOLD_MARGIN. A margin of 10 ps took 1,663 buffers for 1,641 endpoints, and the incremental
# global route then ran for over 45 minutes on one thread, so the margin stays small.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that the router takes them again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# The detailed router finds scan enable pins of untouched flops without an access point next to the new cells
# (DRT-1231, at u_descriptor_control and then u_write_builder in two rounds). The scan enable tree is routed again
# whole: every net that reaches a scan enable pin loses its wires too.
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set changed [[$iterm getNet] getName] [$iterm getNet]
  }
}
set rewired 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [dict size $changed] nets of new or moved cells, $rewired wires removed"
# The finished wires fill some global-route tiles past their capacity, which stops the incremental route
# (GRT-0232) though the detailed router has room, so congestion is allowed here.
global_route -end_incremental -allow_congestion

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
