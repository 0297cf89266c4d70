set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS WITHOUT A TWIN
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(DFFHQN|SDFH|ICG)x} [$master getName]]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if {[llength $others]} {
  error "scan replace: [llength $others] sequential cells have no scan twin: [join [lrange $others 0 9] {, }]"
}

# SWAP
# The swap comes before placement, so that placement and repair see the scan cells' size and delay. SDFH has the same
# QN output as DFFHQN. The scan inputs are stitched by location after global placement. Flops that make the shift
# clocks (SCAN_OFF_CHAIN) stay plain flops on no chain, since shifting them would move the clocks that shift.
set off_chain [expr {[info exists ::env(SCAN_OFF_CHAIN)] ? $::env(SCAN_OFF_CHAIN) : {}}]
set off_chain_count [expr {[info exists ::env(SCAN_OFF_CHAIN_COUNT)] ? $::env(SCAN_OFF_CHAIN_COUNT) : 0}]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $off_chain {string match $pattern $name}] 1] >= 0} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {$kept != $off_chain_count} {
  error "scan replace: expected $off_chain_count flops off the chains, found $kept"
}
puts "Scan replace: $swapped flops swapped to SDFH, $kept left off the chains"

# CLOCK GATES
# The instantiated gates keep their cell and size, since every ICG is on the dont-use list. A dont_touch on them would
# also stop the resizer from buffering the scan enable net in front of their SE pins (RSZ-3006).
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
puts "Clock gates: [llength $gates]"
