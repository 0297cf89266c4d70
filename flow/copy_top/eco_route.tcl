# The ECO's second half: the detailed route of the repaired top, from the guides saved by eco.tcl, then fill. The
# detailed route stops after ECO_ROUTE_END_ITERATION, as the top's own route does, and the result goes to the final
# report as a filled database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_grt.odb 6_0_eco_grt.sdc
# Every signal net loses its wires and keeps its guides, those of the ECO's global route or of the top's own. With the
# untouched nets' wires kept, the router still took up every net of the die in its first iteration (40% in 20
# minutes, as in top-route-7), and then stopped on a scan enable pin that the ECO had not touched, which it found
# without an access point (DRT-1231, top-eco-1's first try).
set unwired 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "ECO route: [llength $unguided] nets have no guides, such as [lrange $unguided 0 4]"
}
puts "ECO route: wires of $unwired nets removed, guides kept"
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
