# PARTITION CLOCK CELLS
# Each partition's clock mux and root gate stand beside its clock pin, 3 um into the spine. The gated clock then has no
# wire of its own, and the tree sees each partition as one sink at its pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach engine [$block getInsts] {
  if {![regexp {^u_engine_(\d+)$} [$engine getName] -> index]} {
    continue
  }
  lassign [[$engine findITerm clk] getAvgXY] found x y
  set box [$engine getBBox]
  set offset [expr {3 * $micron}]
  set target_y [expr {$y <= [$box yMin] + $offset ? [$box yMin] - 2 * $offset : [$box yMax] + $offset}]
  set cells {}
  # The database keeps the generate scope's brackets escaped in the names.
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "u_clock_control/engine\[$index\].u_clock_mux/" $name] == 0 ||
        [string first "u_clock_control/engine\[$index\].u_root_gate/" $name] == 0} {
      lappend cells $inst
    }
  }
  if {[llength $cells] != 3} {
    error "clock cells: [llength $cells] mux and gate cells found for [$engine getName], expected 3"
  }
  set step 0
  foreach inst $cells {
    $inst setLocation [expr {int($x + $step)}] [expr {int($target_y)}]
    $inst setPlacementStatus PLACED
    incr step [expr {2 * $micron}]
    incr moved
  }
}
puts "Clock cells: $moved mux and gate cells moved beside the partitions' clock pins"
