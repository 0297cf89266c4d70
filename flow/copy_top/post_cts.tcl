# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again here. From here on both modes are timed together (flow.sdc).
set ::clock_tree_built 1

namespace eval ::top_cts {}

# CONSTRAINTS
# Both modes at once, the shift phases as clocks of their own (flow_constraints.tcl).
source $::env(COPY_TOP_FLOW)/flow_constraints.tcl
proc ::top_cts::read_constraints {scan_ports} {
  ::top_constraints::read $scan_ports
}
# The scan ports get the shift mode's budgets at the second read, once the tree is balanced (flow_constraints.tcl).
::top_cts::read_constraints later
estimate_parasitics -placement
set block [ord::get_db_block]

# The hook runs inside a procedure, and the constraints already use some plain global names, so the procedures below
# share their state in a namespace of their own.
namespace eval ::top_cts {
  variable micron [[ord::get_db_block] getDbUnitsPerMicron]
  variable delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  variable inserted 0
  variable engines {}
  variable slow_corner WC
}

# The clock's arrival at a pin, mean of early and late, per corner
proc ::top_cts::arrival_at {pin_name clock_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "clock tree: no pin $pin_name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock_name]} {
    error "clock tree: $clock_name does not reach $pin_name"
  }
  return [dict get $found $clock_name]
}

# A chain of delay buffers in front of the given load pins, beside the driver's cell
proc ::top_cts::delay_chain {net_name load_pins count x y} {
  variable inserted
  variable delay_master
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [get_nets $net_name]
    insert_buffer -buffer_cell [$delay_master getName] -net $net -load_pins [get_pins $load_pins] \
      -location [list $x $y] -buffer_name "clock_delay_buffer_$inserted" -net_name "clock_delay_$inserted"
    set net_name "clock_delay_$inserted"
    incr inserted
  }
}

proc ::top_cts::cell_location {name} {
  variable micron
  lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# CLOCK NET SLEW
# Before any balancing, since a copied buffer or a larger gate changes the arrivals below it (clock_nets.tcl).
source $::env(PROJECT_ROOT)/flow/common/clock_nets.tcl
set clock_ports {core_clk mgmt_clk test_clk}
# The pass reads the clock wires at the platform's clock wire resistance, 2.7 times M5's, while the balancing keeps
# M5's. On top-route-11's routed top the management tree's nets read 2.3 to 2.6 times their slew at M5's resistance
# (clkbuf_1_1_0_mgmt_clock_regs/A 41.9 ps at the tree stage, 110.2 ps after routing, at SS), and nets whose slew the
# driver sets read about the same.
# A halfway buffer that leaves its load's slew within 10% of where it was goes out again (keep_helpful), since a row of
# them widened the management tree (clock_nets.tcl).
proc ::top_cts::clock_slew_pass {ports} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  ::clock_nets::repair 55 {} 10 $ports BUFx24_ASAP7_75t_L 1
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
::top_cts::clock_slew_pass $clock_ports

# PARTITION CLOCK PINS
# The partitions' own trees take ENGINE_CLOCK_LATENCY from the clock pin to their registers (mean, per corner), so a
# partition's registers arrive at its pin's arrival plus that. First the pins are brought to the latest of them at the
# slow corner, by buffers in front of each mux's functional input.
foreach inst [$block getInsts] {
  if {[regexp {^u_engine_(\d+)$} [$inst getName] -> index]} {
    lappend ::top_cts::engines $index
  }
}
set ::top_cts::engines [lsort -integer $::top_cts::engines]
set engines $::top_cts::engines
set slow_corner $::top_cts::slow_corner
proc ::top_cts::engine_pins {} {
  variable engines
  variable slow_corner
  set arrivals {}
  foreach index $engines {
    dict set arrivals $index [dict get [::top_cts::arrival_at u_engine_$index/clk core_clk] $slow_corner]
  }
  return $arrivals
}
# A buffer in front of a mux's input delays that pin by far more than its nominal delay, since it takes the slow edge
# of the long wire that reaches the mux: 44.8 ps at WC for one BUFx4 in front of engine 0's mux, on top-route-7's
# placement. Counted at the nominal 18 ps, the chains overshot and left the pins 42 ps apart (top-route-7; 594.2 to
# 636.5 ps before the chains). So one buffer goes first in front of the earliest pin, its delay there is measured,
# and the chains are counted with that step.
set buffer_delay 18e-12
proc ::top_cts::engine_mux {index} {
  return "u_clock_control/engine\[$index\].u_clock_mux/u_cell"
}
proc ::top_cts::delay_engine {index count} {
  set mux [::top_cts::engine_mux $index]
  ::top_cts::delay_chain [get_full_name [get_nets -of_objects [get_pins $mux/A1]]] $mux/A1 $count \
    {*}[::top_cts::cell_location $mux]
}
set pins [::top_cts::engine_pins]
set latest [tcl::mathfunc::max {*}[dict values $pins]]
set earliest [lindex [lsort -real -stride 2 -index 1 $pins] 0]
set step $buffer_delay
if {$latest - [dict get $pins $earliest] > $buffer_delay / 2} {
  ::top_cts::delay_engine $earliest 1
  estimate_parasitics -placement
  set before [dict get $pins $earliest]
  set pins [::top_cts::engine_pins]
  set step [expr {max(5e-12, [dict get $pins $earliest] - $before)}]
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  set added 0
  dict for {index arrival} $pins {
    set count [expr {int(($latest - $arrival) / $step + 0.5)}]
    if {$count > 0} {
      ::top_cts::delay_engine $index $count
      incr added $count
    }
  }
  estimate_parasitics -placement
  puts [format "Clock tree: partitions' clock pins, one buffer at u_engine_%d's mux took %.1f ps; %d more buffers (%s)" \
    $earliest [expr {1e12 * $step}] $added $slow_corner]
}
set pins [::top_cts::engine_pins]
dict for {index arrival} $pins {
  puts [format "Clock tree: u_engine_%d/clk at %.1f ps (%s)" $index [expr {1e12 * $arrival}] $slow_corner]
}

# GATED BRANCHES
# The tree builder balances the branches behind the top's own clock gates (link stages, queue entries) coarsely against
# the ungated registers: after the tree the registers behind some gates came up to 160 ps before the ungated
# registers' mean (top-cts-2, the read stage of engine 5), which took that much from the gate's enable and gave hold
# misses of up to 185 ps between the two kinds. Each gate whose registers' mean
# comes more than half a buffer before the ungated registers' mean at the slow corner gets a chain of delay buffers in
# front of its clock pin, in two rounds: the first with the buffers' nominal delay, the second with the delay measured
# at that gate. The partitions' root gates have no registers of the top behind them and are left alone.
proc ::top_cts::gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      # The database keeps the generate scopes' brackets escaped; the timer's names have them plain.
      lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[::top_cts::gated_registers $output]
      }
    }
  }
  return $found
}
proc ::top_cts::mean_of {latencies names corner} {
  set values {}
  foreach name $names {
    if {[dict exists $latencies $name $corner]} {
      lappend values [dict get $latencies $name $corner]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
# {pin name {corner seconds}} for one clock's registers
proc ::top_cts::register_latencies {clock} {
  set found {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $all $clock]} {
    dict for {pin corners} [dict get $all $clock] {
      dict set found [get_full_name $pin] $corners
    }
  }
  return $found
}
# One round of delay chains. Each branch {cell pin registers} whose registers' mean comes more than half a step before
# the target at the slow corner gets a chain of at most limit buffers in front of the cell's pin. The first round's
# step is the nominal one; the second round's is the delay that the branch's first chain gave, kept in the variable
# that first names. Returns the number of branches delayed and of buffers inserted.
# A branch that lies below another branch delayed in the same round is left to the next round, since the chain above
# it moves it too: delayed both at once, nested leaves came up to 270 ps late (1,278 ps against a median of 1,009 ps
# at SS, top-route-8, third run).
proc ::top_cts::upstream_cells {cell} {
  set found {}
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  for {set depth 0} {$depth < 100} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    lappend found [string map {\\ {}} [$inst getName]]
  }
  return $found
}
proc ::top_cts::delay_round {branches latencies target round first_name nominal limit} {
  upvar 1 $first_name first
  variable slow_corner
  set early 0
  set inserted_now 0
  set chosen {}
  foreach branch $branches {
    lassign $branch cell pin registers
    set mean [::top_cts::mean_of $latencies $registers $slow_corner]
    if {$mean eq ""} {
      continue
    }
    set step $nominal
    if {$round >= 2 && [dict exists $first $cell]} {
      lassign [dict get $first $cell] before count
      set step [expr {max(5e-12, ($mean - $before) / $count)}]
    }
    # The first round puts in seven tenths of the gap at the nominal delay, so that no branch overshoots: a chain's
    # first buffer also takes the wire that reached the branch, and leaves that took six buffers at once came up to
    # 100 ps after the rest, where nothing brings them back (top-route-9, third run).
    set share [expr {$round == 1 ? 0.7 : 1.0}]
    set count [expr {min($limit, int($share * ($target - $mean) / $step + 0.5))}]
    if {$count < 1} {
      continue
    }
    dict set chosen $cell [list $pin $mean $count]
  }
  set nested 0
  dict for {cell entry} $chosen {
    lassign $entry pin mean count
    set above 0
    foreach upper [::top_cts::upstream_cells $cell] {
      if {[dict exists $chosen $upper]} {
        set above 1
        break
      }
    }
    if {$above} {
      incr nested
      continue
    }
    if {![dict exists $first $cell]} {
      dict set first $cell [list $mean $count]
    }
    ::top_cts::delay_chain [get_full_name [get_nets -of_objects [get_pins $cell/$pin]]] $cell/$pin $count \
      {*}[::top_cts::cell_location $cell]
    incr early
    incr inserted_now $count
  }
  if {$nested} {
    puts "Clock tree: $nested branches below a branch delayed in the same round wait for the next round"
  }
  estimate_parasitics -placement
  return [list $early $inserted_now]
}
# CORE TAPS
# Each tap carries the same number of buffers from the core mux, but its wire and its tree differ. A tap whose
# registers' mean, through its gates, comes more than half a buffer before the latest tap's at the slow corner gets a
# chain of delay buffers in front of its first buffer.
proc ::top_cts::registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[$master isSequential]} {
      lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend found {*}[::top_cts::registers_below $output]
    }
  }
  return $found
}
# Each tap's chain is delayed at its first buffer, so that the copies that the slew repair made further down it follow.
set taps {}
foreach name $::clock_distribution::tap_heads {
  set head [$block findInst $name]
  lappend taps [list $head [::top_cts::registers_below [[$head findITerm Y] getNet]]]
}
# A buffer in front of a tap's first buffer takes the slow edge of the wire that reaches it, and the taps share the core
# mux's net, so a measured step did not hold from one tap to the next (top-route-8's trials overshot by up to 144 ps).
# The taps close on the latest in rounds instead, each putting in seven tenths of the gap at 40 ps a buffer, at least
# one and at most six, until every tap is within half a buffer.
proc ::top_cts::tap_means {taps} {
  variable slow_corner
  set latencies [::top_cts::register_latencies core_clk]
  return [lmap tap $taps {::top_cts::mean_of $latencies [lindex $tap 1] $slow_corner}]
}
set added 0
for {set round 1} {$round <= 5} {incr round} {
  set means [::top_cts::tap_means $taps]
  set latest [tcl::mathfunc::max {*}$means]
  puts [format "Clock tree: core taps round %d, means %s ps (%s)" $round \
    [join [lmap mean $means {format %.1f [expr {1e12 * $mean}]}] " "] $slow_corner]
  set inserted_now 0
  foreach tap $taps mean $means {
    set gap [expr {$latest - $mean}]
    if {$gap <= 20e-12} {
      continue
    }
    set count [expr {max(1, min(6, int(0.7 * $gap / 40e-12)))}]
    set driver [string map {\\ {}} [[lindex $tap 0] getName]]
    ::top_cts::delay_chain [get_full_name [get_nets -of_objects [get_pins $driver/A]]] $driver/A $count \
      {*}[::top_cts::cell_location $driver]
    incr inserted_now $count
  }
  if {!$inserted_now} {
    break
  }
  incr added $inserted_now
  estimate_parasitics -placement
}
puts "Clock tree: core taps, $added delay buffers"

set gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gate_inst [sta::sta_to_db_inst $gate]
  set registers [::top_cts::gated_registers [[$gate_inst findITerm GCLK] getNet]]
  if {[llength $registers]} {
    lappend gates [list [get_full_name $gate] $registers]
  }
}
set gated_names [lsort [concat {*}[lmap gate $gates {lindex $gate 1}]]]
proc ::top_cts::ungated {latencies gated_names} {
  return [lmap name [dict keys $latencies] {expr {[lsearch -exact -sorted $gated_names $name] >= 0 ? [continue] : $name}}]
}
set first {}
for {set round 1} {$round <= 2} {incr round} {
  set latencies [::top_cts::register_latencies core_clk]
  set ungated_mean [::top_cts::mean_of $latencies [::top_cts::ungated $latencies $gated_names] $slow_corner]
  lassign [::top_cts::delay_round [lmap gate $gates {list [lindex $gate 0] CLK [lindex $gate 1]}] $latencies \
    $ungated_mean $round first 30e-12 1000] early inserted_now
  puts [format "Clock tree: gated branches round %d, %d of %d gates early against the ungated registers' mean %.1f ps, %d delay buffers (%s)" \
    $round $early [llength $gates] [expr {1e12 * $ungated_mean}] $inserted_now $slow_corner]
  if {!$inserted_now} {
    break
  }
}
set latencies [::top_cts::register_latencies core_clk]
set ungated [::top_cts::ungated $latencies $gated_names]
puts [format "Clock tree: gated registers' mean %.1f ps, ungated registers' mean %.1f ps (%s)" \
  [expr {1e12 * [::top_cts::mean_of $latencies $gated_names $slow_corner]}] \
  [expr {1e12 * [::top_cts::mean_of $latencies $ungated $slow_corner]}] $slow_corner]

# LEAVES
# After the gated branches, 98% of the top's core-clock registers arrived within 50 ps of each other at SS, but some
# leaf buffers' registers came up to 60 ps before the rest (81 registers on 12 leaves below 790 ps, against a median of
# 813 ps, on the tree stage's trial of top-route-5's placement), which set most of the tree's spread of 150 ps. Each
# leaf buffer of the core and management trees whose registers' mean comes more than half a buffer before its
# tree's target at the slow corner gets a chain of delay buffers in front of its input, in up to four rounds: the
# first with seven tenths of the gap at the nominal delay, the later ones with the delay measured at that leaf, and a
# leaf below another leaf delayed in the same round waits for the next. A leaf whose registers come late is left as it is, so the target is
# the registers' ninth decile, not their median: against the median, the far leaves of the east column's lowest tap
# stayed up to 100 ps after the rest (1,042.2 to 1,148.1 ps at SS), and hold repair at FF took 11,085 buffers, most of
# them between the partitions' outputs and the link stages and along the link stages' scan chains (top-route-9, second
# run).
proc ::top_cts::leaf_groups {clock} {
  set latencies [::top_cts::register_latencies $clock]
  set groups {}
  dict for {name corners} $latencies {
    if {[string match u_engine_* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    dict lappend groups [get_full_name $cell] $name
  }
  return [list $latencies $groups]
}
proc ::top_cts::fraction_of {latencies corner fraction} {
  set values [lsort -real [lmap {name corners} $latencies {
    expr {[string match u_engine_* $name] || ![dict exists $corners $corner] ? [continue] : [dict get $corners $corner]}
  }]]
  return [lindex $values [expr {min([llength $values] - 1, int([llength $values] * $fraction))}]]
}
foreach clock {core_clk mgmt_clk} {
  set first {}
  for {set round 1} {$round <= 4} {incr round} {
    lassign [::top_cts::leaf_groups $clock] latencies groups
    # The target stays the first round's: taken again each round, a median rose with the leaves that the round
    # before had delayed, from 899.1 to 923.1 ps in three rounds, and the rounds never closed (top-route-9, first run).
    if {$round == 1} {
      set target [::top_cts::fraction_of $latencies $slow_corner 0.9]
    }
    lassign [::top_cts::delay_round [lmap {leaf registers} $groups {list $leaf A $registers}] $latencies $target \
      $round first $buffer_delay 6] early inserted_now
    puts [format "Clock tree: %s leaves round %d, %d of %d leaves early against the registers' ninth decile %.1f ps, %d delay buffers (%s)" \
      $clock $round $early [dict size $groups] [expr {1e12 * $target}] $inserted_now $slow_corner]
    if {!$inserted_now} {
      break
    }
  }
}

# TOP REGISTERS
# The top's core tree is delayed at its root, behind its mux, until its registers' mean meets the partitions' registers
# at the slow corner. The management tree follows it in shift mode (below).
set engine_latency [dict get $::env(ENGINE_CLOCK_LATENCY) $slow_corner]
set target [expr {[tcl::mathfunc::max {*}[dict values $pins]] + $engine_latency * 1e-12}]
# One buffer a round, while the mean stays more than half a buffer short.
set mux u_clock_control/u_core_mux/u_cell
set step $buffer_delay
for {set round 0} {$round < 12} {incr round} {
  lassign [::clock_arrival::measure core_clk] name registers means
  set mean [dict get $means $slow_corner]
  if {$round > 0} {
    set step [expr {max(5e-12, $mean - $previous)}]
  }
  puts [format "Clock tree: core tree registers' mean %.1f ps, partitions' registers %.1f ps (%s)" \
    [expr {1e12 * $mean}] [expr {1e12 * $target}] $slow_corner]
  if {$mean + $step / 2 >= $target} {
    break
  }
  set root [get_nets -of_objects [get_pins $mux/Y]]
  set loads [get_pins -of_objects $root -filter "direction == input"]
  ::top_cts::delay_chain [get_full_name $root] [lmap pin $loads {get_full_name $pin}] 1 {*}[::top_cts::cell_location $mux]
  estimate_parasitics -placement
  set previous $mean
}

# A core tree that comes later than the partitions' registers delays the partitions instead, in front of their muxes:
# one buffer each first, whose delay is measured, then the rest.
lassign [::clock_arrival::measure core_clk] name registers means
set mean [dict get $means $slow_corner]
if {$mean > $target + $buffer_delay / 2} {
  set before [::top_cts::engine_pins]
  foreach index $engines {
    ::top_cts::delay_engine $index 1
  }
  estimate_parasitics -placement
  set after [::top_cts::engine_pins]
  set step [expr {max(5e-12, ([tcl::mathop::+ {*}[dict values $after]] - [tcl::mathop::+ {*}[dict values $before]]) / [llength $engines])}]
  set count [expr {int(($mean - $target) / $step + 0.5) - 1}]
  if {$count > 0} {
    foreach index $engines {
      ::top_cts::delay_engine $index $count
    }
    estimate_parasitics -placement
  }
  puts [format "Clock tree: core tree registers' mean %.1f ps, later than the partitions' registers %.1f ps; %d buffers of %.1f ps in front of each partition's mux (%s)" \
    [expr {1e12 * $mean}] [expr {1e12 * $target}] [expr {$count + 1}] [expr {1e12 * $step}] $slow_corner]
}

# MANAGEMENT TREE
# The chains join core-clock and management-clock flops, and in shift mode both trees carry shift_clk_0 from the
# divider through their own muxes. Left as built, the management tree's registers came about 600 ps before the core
# tree's in shift mode, which left hold misses of up to 830 ps after 10,585 hold buffers (top-cts-1). Its root, behind
# its mux, is delayed until its registers' mean shift_clk_0 arrival meets the ungated core registers' at the slow
# corner. Balanced instead on the functional clocks' arrivals, it overshot by about 490 ps in shift mode (top-cts-2),
# since the two muxes take shift_clk_0 from the divider over different wires. In the functional mode the two clocks
# are asynchronous, and the register port's budgets follow the tree.
set mgmt_names [dict keys [::top_cts::register_latencies mgmt_clk]]
set mux u_clock_control/u_mgmt_mux/u_cell
set step 30e-12
set count 0
for {set round 0} {$round < 4} {incr round} {
  set shift [::top_cts::register_latencies shift_clk_0]
  set core_mean [::top_cts::mean_of $shift $ungated $slow_corner]
  set mean [::top_cts::mean_of $shift $mgmt_names $slow_corner]
  if {$core_mean eq "" || $mean eq ""} {
    error "clock tree: shift_clk_0 reaches no core or management register"
  }
  if {$round > 0} {
    set step [expr {max(5e-12, ($mean - $previous) / $count)}]
  }
  puts [format "Clock tree: shift_clk_0 at the management registers %.1f ps, at the ungated core registers %.1f ps (%s)" \
    [expr {1e12 * $mean}] [expr {1e12 * $core_mean}] $slow_corner]
  # Three quarters of what is left each round, so that the chain does not overshoot on its own load.
  set count [expr {int(0.75 * ($core_mean - $mean) / $step + 0.5)}]
  if {$count < 1} {
    break
  }
  set root [get_nets -of_objects [get_pins $mux/Y]]
  set loads [get_pins -of_objects $root -filter "direction == input"]
  ::top_cts::delay_chain [get_full_name $root] [lmap pin $loads {get_full_name $pin}] $count {*}[::top_cts::cell_location $mux]
  estimate_parasitics -placement
  set previous $mean
}

# CONSTRAINTS AGAIN
# The port budgets follow the balanced tree.
::top_cts::read_constraints budgets
estimate_parasitics -placement

# CLOCK NET SLEW AGAIN
# A delay chain's last buffer, a BUFx4, drives what the net in front of it drove: on top-route-11 one in front of a
# tap drove three BUFx24 copies up to 90 um away, at 115.7 ps on its output and 134.1 ps at the copies after routing.
# The pass runs again once the balancing is done. A split keeps the depth, so the arrivals move by a few ps, which the
# result below shows.
::top_cts::clock_slew_pass $clock_ports

# RESULT PER CORNER
set pins [::top_cts::engine_pins]
foreach corner {WC BC} {
  set latency [expr {1e-12 * [dict get $::env(ENGINE_CLOCK_LATENCY) $corner]}]
  set partition [lmap index $engines {expr {[dict get [::top_cts::arrival_at u_engine_$index/clk core_clk] $corner] + $latency}}]
  foreach tree {core_clk mgmt_clk} {
    lassign [::clock_arrival::measure $tree] name registers means
    set latencies [lmap {pin corners} $registers {dict get $corners $corner}]
    puts [format "Clock tree: %s registers %.1f to %.1f ps, mean %.1f ps; partitions' registers %.1f to %.1f ps (%s)" $tree \
      [expr {1e12 * [tcl::mathfunc::min {*}$latencies]}] [expr {1e12 * [tcl::mathfunc::max {*}$latencies]}] \
      [expr {1e12 * [dict get $means $corner]}] [expr {1e12 * [tcl::mathfunc::min {*}$partition]}] \
      [expr {1e12 * [tcl::mathfunc::max {*}$partition]}] $corner]
  }
}
puts "Clock tree: $::top_cts::inserted delay buffers"
detailed_placement
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# DESIGN REPAIR
# test_mode is held by case analysis until the tree is built, so the placement's repair left its net unbuffered: it
# reached the partitions' clock muxes at 3.1 ns of slew at SS (top-signoff-1). It is free from here on (flow.sdc), and
# the design repair buffers it with every other net that the tree and the balancing have left over a limit.
repair_design

# TIMING REPAIR
# Setup repair works on the worst fifth of the failing endpoints. The long links across the spine read slower at
# placement's wire estimate than on the layers that global routing gives them, and a repair of every endpoint ran for
# over twenty minutes without gain.
# Hold takes about one buffer an endpoint on the input ports and the partitions' outputs, where the late registers of
# the top's tree meet the partitions' earlier ones: over 13,000 endpoints after the tree, more than the default limit of
# a fifth of the instances allows (RSZ-0060).
#
# Shift mode's paths to pins that capture nothing are dropped from here on, and the clock muxes and gates are held
# through the repair (flow_constraints.tcl).
::top_constraints::drop_no_capture
::top_constraints::hold_clock_cells
repair_timing_helper -repair_tns 20 -max_buffer_percent 40
::top_constraints::release_clock_cells
detailed_placement
check_placement -verbose
