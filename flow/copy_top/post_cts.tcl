# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again here. From here on both modes are timed together (flow.sdc).
set ::clock_tree_built 1
read_sdc $::env(COPY_TOP_SDC)
estimate_parasitics -placement

set_propagated_clock [all_clocks]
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
# One round: a buffer in front of a mux also loads the net that feeds the others.
set buffer_delay 18e-12
set pins [::top_cts::engine_pins]
set latest [tcl::mathfunc::max {*}[dict values $pins]]
dict for {index arrival} $pins {
  set count [expr {int(($latest - $arrival) / $buffer_delay + 0.5)}]
  if {$count > 0} {
    set mux "u_clock_control/engine\[$index\].u_clock_mux/u_cell"
    set input [get_pins $mux/A1]
    ::top_cts::delay_chain [get_full_name [get_nets -of_objects $input]] $mux/A1 $count {*}[::top_cts::cell_location $mux]
  }
}
estimate_parasitics -placement
set pins [::top_cts::engine_pins]
dict for {index arrival} $pins {
  puts [format "Clock tree: u_engine_%d/clk at %.1f ps (%s)" $index [expr {1e12 * $arrival}] $slow_corner]
}

# TOP REGISTERS
# The top's core tree is delayed at its root, behind its mux, until its registers' mean meets the partitions' registers
# at the slow corner. The management tree is left as built: its clock is asynchronous to core_clk, and in shift mode
# the hold repair takes the chains' steps between the two trees.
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

# TIMING REPAIR
# Setup repair works on the worst fifth of the failing endpoints. The long links across the spine read slower at
# placement's wire estimate than on the layers that global routing gives them, and a repair of every endpoint ran for
# over twenty minutes without gain.
repair_timing_helper -repair_tns 20
detailed_placement
check_placement -verbose
