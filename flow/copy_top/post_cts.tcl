# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again here. From here on both modes are timed together (flow.sdc).
set ::clock_tree_built 1
read_sdc $::env(COPY_TOP_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set inserted 0

# The clock's arrival at a pin, mean of early and late, per corner
proc arrival_at {pin_name clock_name} {
  set pin [sta::find_pin $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock_name]} {
    error "clock tree: $clock_name does not reach $pin_name"
  }
  return [dict get $found $clock_name]
}

# A chain of delay buffers in front of the given load pins, beside the driver's cell
proc delay_chain {net_name load_pins count x y} {
  upvar #0 inserted inserted delay_master delay_master
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [get_nets $net_name]
    insert_buffer -buffer_cell [$delay_master getName] -net $net -load_pins [get_pins $load_pins] \
      -location [list $x $y] -buffer_name "clock_delay_buffer_$inserted" -net_name "clock_delay_$inserted"
    set net_name "clock_delay_$inserted"
    incr inserted
  }
}

proc cell_location {name} {
  upvar #0 micron micron
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# PARTITION CLOCK PINS
# The partitions' own trees take ENGINE_CLOCK_LATENCY from the clock pin to their registers (mean, per corner), so a
# partition's registers arrive at its pin's arrival plus that. First the pins are brought to the latest of them at the
# slow corner, by buffers in front of each mux's functional input.
set slow_corner WC
set engines {}
foreach inst [$block getInsts] {
  if {[regexp {^u_engine_(\d+)$} [$inst getName] -> index]} {
    lappend engines $index
  }
}
set engines [lsort -integer $engines]
proc engine_pins {} {
  upvar #0 engines engines slow_corner slow_corner
  set arrivals {}
  foreach index $engines {
    dict set arrivals $index [dict get [arrival_at u_engine_$index/clk engine_${index}_functional] $slow_corner]
  }
  return $arrivals
}
set buffer_delay 18e-12
set pins [engine_pins]
set latest [tcl::mathfunc::max {*}[dict values $pins]]
dict for {index arrival} $pins {
  set count [expr {int(($latest - $arrival) / $buffer_delay + 0.5)}]
  if {$count > 0} {
    set mux "u_clock_control/engine\[$index\].u_clock_mux/u_cell"
    set input [get_pins $mux/A1]
    delay_chain [get_full_name [get_nets -of_objects $input]] $mux/A1 $count {*}[cell_location $mux]
  }
}
estimate_parasitics -placement
set pins [engine_pins]
dict for {index arrival} $pins {
  puts [format "Clock tree: u_engine_%d/clk at %.1f ps (%s)" $index [expr {1e12 * $arrival}] $slow_corner]
}

# TOP REGISTERS
# The top's core and management trees are delayed at their roots, behind their muxes, until their registers' mean
# meets the partitions' registers at the slow corner.
set engine_latency [dict get $::env(ENGINE_CLOCK_LATENCY) $slow_corner]
set target [expr {[tcl::mathfunc::max {*}[dict values $pins]] + $engine_latency * 1e-12}]
foreach {tree mux} {core_tree u_clock_control/u_core_mux/u_cell mgmt_tree u_clock_control/u_mgmt_mux/u_cell} {
  for {set round 0} {$round < 3} {incr round} {
    lassign [::clock_arrival::measure ${tree}_functional] name registers means
    set mean [dict get $means $slow_corner]
    set count [expr {int(($target - $mean) / $buffer_delay)}]
    puts [format "Clock tree: %s registers' mean %.1f ps, partitions' registers %.1f ps (%s), %d buffers" $tree \
      [expr {1e12 * $mean}] [expr {1e12 * $target}] $slow_corner [expr {max(0, $count)}]]
    if {$count <= 0} {
      break
    }
    set root [get_nets -of_objects [get_pins $mux/Y]]
    set loads [get_pins -of_objects $root -filter "direction == input"]
    delay_chain [get_full_name $root] [lmap pin $loads {get_full_name $pin}] $count {*}[cell_location $mux]
    estimate_parasitics -placement
  }
}

# RESULT PER CORNER
set pins [engine_pins]
foreach corner {WC BC} {
  set latency [expr {1e-12 * [dict get $::env(ENGINE_CLOCK_LATENCY) $corner]}]
  set partition [lmap index $engines {expr {[dict get [arrival_at u_engine_$index/clk engine_${index}_functional] $corner] + $latency}}]
  foreach tree {core_tree mgmt_tree} {
    lassign [::clock_arrival::measure ${tree}_functional] name registers means
    set latencies [lmap {pin corners} $registers {dict get $corners $corner}]
    puts [format "Clock tree: %s registers %.1f to %.1f ps, mean %.1f ps; partitions' registers %.1f to %.1f ps (%s)" $tree \
      [expr {1e12 * [tcl::mathfunc::min {*}$latencies]}] [expr {1e12 * [tcl::mathfunc::max {*}$latencies]}] \
      [expr {1e12 * [dict get $means $corner]}] [expr {1e12 * [tcl::mathfunc::min {*}$partition]}] \
      [expr {1e12 * [tcl::mathfunc::max {*}$partition]}] $corner]
  }
}
puts "Clock tree: $inserted delay buffers"
detailed_placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
