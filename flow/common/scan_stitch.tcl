set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# PORTS AND FLOPS
# A level stitches the chains from SCAN_FIRST_CHAIN up. The ports below it belong to the partitions' chains, which the
# RTL connects straight through.
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index >= $first_chain} {
    lappend inputs [list $index $bterm]
  }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && $index >= $first_chain} {
    lappend outputs [list $index $bterm]
  }
}
set inputs [lmap entry [lsort -integer -index 0 $inputs] {lindex $entry 1}]
set outputs [lmap entry [lsort -integer -index 0 $outputs] {lindex $entry 1}]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  error "scan stitch: [llength $inputs] scan inputs and [llength $outputs] scan outputs"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set total [llength $flops]
if {$total == 0} {
  error "scan stitch: no scan flops"
}

# ORDER
# Each chain takes a strip of the core from west to east, runs away from the ports' edge through the west half of its
# strip and comes back through the east half, so that both of its ends sit near its ports. The strips hold one shift
# phase each, so no chain needs a lockup latch.
#
# With SCAN_CHAINS_BY_TREE = 1 (the top), a strip's flops are also grouped by the cell that roots their clock (the
# clock mux behind their gates and buffers), and each group runs its own loop away from the ports and back, one group
# after the other, so that a chain crosses from one tree to another at most once for each further group in its strip.
# The top's two trees run on the same shift phase, but a hop from one tree's flop to the other's is timed across two
# trees with their own arrivals: on top-eco-4's repair 1,750 hold buffers ended at scan inputs behind such hops, from
# the management tree's queue entries to the core tree's dispatch registers, which stand side by side. The strips keep
# every chain at the same length (chains of one tree each would have held 380 and 437 flops).
set port_side [expr {[info exists ::env(SCAN_PORT_SIDE)] ? $::env(SCAN_PORT_SIDE) : "south"}]
set outward [expr {$port_side eq "north" ? "-decreasing" : "-increasing"}]
set inward [expr {$port_side eq "north" ? "-increasing" : "-decreasing"}]
set by_tree [expr {[info exists ::env(SCAN_CHAINS_BY_TREE)] && $::env(SCAN_CHAINS_BY_TREE)}]

# The cell (or input port) at the root of a flop's clock: its clock pin's net traced back through clock gates,
# buffers and inverters.
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan stitch: [$inst getName] has an open clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "scan stitch: the clock of [$inst getName] has no driver on [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return [$driver getName]
    }
  }
  error "scan stitch: the clock of [$inst getName] passes more than 64 gates and buffers"
}

set roots [dict create]
foreach entry $flops {
  set inst [lindex $entry 2]
  dict set roots [$inst getName] [expr {$by_tree ? [scan_clock_root $inst] : "all"}]
}
set trees [lsort -unique [dict values $roots]]
if {$by_tree} {
  foreach tree $trees {
    set count [llength [lsearch -all -exact [dict values $roots] $tree]]
    puts "Scan stitch: clock tree $tree, $count flops"
  }
}

set flops [lsort -integer -index 0 $flops]
set ordered {}
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set members {}
  set loops 0
  foreach tree $trees {
    set group [lmap entry $strip {expr {[dict get $roots [[lindex $entry 2] getName]] eq $tree ? $entry : [continue]}}]
    if {![llength $group]} {
      continue
    }
    incr loops
    set half [expr {[llength $group] / 2}]
    set away [lsort -integer $outward -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set back [lsort -integer $inward -index 1 [lrange $group $half end]]
    lappend members {*}[lmap entry [concat $away $back] {lindex $entry 2}]
  }
  incr crossings [expr {$loops - 1}]

  # A chain must not end on a synchronizer's first stage, whose output may be metastable in capture. The last flop
  # that is not one moves to the end.
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [string match *_sync*/stage_1* [[lindex $members $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan stitch: chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $members $last]
  set members [concat [lreplace $members $last $last] [list $tail]]
  lappend ordered $members
}
if {$by_tree} {
  puts "Scan stitch: $crossings hops from one clock tree to another"
}

# Each port gets a buffer of its own, since every switching port needs one and no earlier step gave these one.
proc port_buffer {name input output location} {
  upvar block block buffer_master buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMax]]
}

proc output_net {inst pin} {
  upvar block block
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# STITCH
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $ordered $chain]
  set scan_in [lindex $inputs $chain]
  set scan_out [lindex $outputs $chain]

  set first_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  port_buffer "scan_in_buffer_$chain" [$scan_in getNet] $first_net [pin_location $scan_in]
  set previous $first_net
  foreach flop $members {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $flop QN]
  }

  # The RTL ties the scan outputs low. The tie, or the port buffer that placement put behind it, now takes the last
  # flop of the chain.
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver_input [$driver findITerm A]
    $driver_input disconnect
    $driver_input connect $previous
  } else {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    port_buffer "scan_out_buffer_$chain" $previous $port_net [pin_location $scan_out]
  }
  lappend lengths [llength $members]
}

# UNUSED TIES
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

puts "Scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $removed ties removed"
