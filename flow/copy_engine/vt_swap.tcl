# Setup repair on the routed ECO layout by threshold swap alone: a cell on a failing path takes its SLVT twin, which
# has the same footprint and pins, so no wire changes and the extracted parasitics still hold. The full reroute of the
# ECO (eco.tcl) lost about 20 ps of setup on the read tag path into the completion ingress, which sign-off read at
# -7.1 ps at SS on 12 endpoints (engine-eco-5).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(COPY_ENGINE_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "Threshold swap %s, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $when $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
report_slack "before"

# SWAP ROUNDS
# Every cell that drives a point of a path within the margin at the slow corner, not yet SLVT, takes its SLVT twin.
set margin $::env(VT_SWAP_MARGIN)
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -corner WC -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor] || [string match *DFF* $master]
          || [string match SDF* $master] || [string match ICG* $master]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      $inst swapMaster $twin
      lappend swapped [$inst getName]
      incr count
    }
  }
  puts "Threshold swap round $round: [llength $paths] paths within $margin ps, $count cells to SLVT"
  if {!$count} {
    break
  }
}
report_slack "after"
puts "Threshold swap: [llength [lsort -unique $swapped]] cells to SLVT"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
