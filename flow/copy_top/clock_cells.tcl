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

  # ENABLE CONE
  # The gate's clock comes about the partition's own latency before the top's registers, so its enable has that much
  # less than a cycle; from registers in the spine it missed by up to 262 ps (top-cts-1). The cells that make the
  # enable, back to and including its registers, stand in a row beside the gate. A cell joins only while its output
  # reaches four loads or fewer, so that shared logic and the test_mode port's tree stay where placement put them.
  set gate [lindex $cells end]
  foreach inst $cells {
    if {[$inst findITerm ENA] ne "NULL"} {
      set gate $inst
    }
  }
  set cone {}
  set frontier [list [[$gate findITerm ENA] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads > 4 || [[$driver getMaster] isBlock] || [lsearch -exact $cone $driver] >= 0} {
        continue
      }
      lappend cone $driver
      if {[[$driver getMaster] isSequential]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  set registers [llength [lmap inst $cone {expr {[[$inst getMaster] isSequential] ? $inst : [continue]}}]]
  if {$registers == 0} {
    error "clock cells: no register found within four cells of the enable of [$gate getName]"
  }
  set cone_y [expr {$y <= [$box yMin] + $offset ? $target_y - 2 * $offset : $target_y + 2 * $offset}]
  set step 0
  foreach inst $cone {
    $inst setLocation [expr {int($x + $step)}] [expr {int($cone_y)}]
    $inst setPlacementStatus PLACED
    incr step [expr {2 * $micron}]
  }
  puts "Clock cells: [llength $cone] cells ($registers registers) of [$engine getName]'s gate enable moved beside the gate"
}
puts "Clock cells: $moved mux and gate cells moved beside the partitions' clock pins"
