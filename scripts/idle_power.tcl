# INPUTS
source scripts/flat_design.tcl
require_environment {POWER_WORKLOAD_TOGGLES POWER_IDLE_TOGGLES POWER_LIMIT}
require_files [list $::env(POWER_WORKLOAD_TOGGLES) $::env(POWER_IDLE_TOGGLES)]
set corner [expr {[info exists ::env(POWER_CORNER)] && $::env(POWER_CORNER) ne "" ? $::env(POWER_CORNER) : "typical"}]
set least_matched [expr {[info exists ::env(POWER_MATCHED)] ? double($::env(POWER_MATCHED)) : 0.9}]
set limit $::env(POWER_LIMIT)
set engines [read_flat_design $corner func]

proc level_of {name engines} {
  foreach engine $engines {
    if {[string match $engine/* $name]} {
      return $engine
    }
  }
  return top
}

proc normal_name {name} {
  return [string map {. /} [string map {\\ {}} $name]]
}

# NETLIST NAMES
# A register keeps its RTL name with the mapped cell type appended ($_SDFF_PN0_ and the like), so its output pins take
# that register bit's count. Every other cell output takes the count of a signal of the same path, which covers the
# kit cells that the RTL instantiates and the staging macros' read data.
set levels [concat top $engines]
foreach level $levels {
  set registers($level) 0
  set matched($level) 0
}
set targets {}
set macros {}
set cells {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [normal_name [get_full_name $inst]]
  set level [level_of $name $engines]
  set register [regsub {\$_[A-Z0-9_]+$} $name {}]
  if {[get_property $inst is_memory]} {
    lappend macros $inst
  } else {
    set kind [expr {$register ne $name ? "register" : "logic"}]
    foreach pin [get_pins -of_objects $inst] {
      if {$kind eq "logic" && [get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
        set kind clock
      }
    }
    lappend cells [list $inst $level $kind]
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set key [expr {$register ne $name ? $register : "$name/[get_property $pin lib_pin_name]"}]
    lappend targets [list $pin $key $level [expr {$register ne $name}]]
  }
}

proc read_toggles {file} {
  set channel [open $file]
  gets $channel window_ns
  set toggles [dict create]
  while {[gets $channel line] >= 0} {
    dict set toggles [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return [list $window_ns $toggles]
}

# Pins whose signal has a count get it as their density, and the timer propagates it to the rest. The duty is not
# counted, so it stays at one half.
proc annotate {file} {
  global targets levels registers matched
  lassign [read_toggles $file] window_ns toggles
  foreach level $levels {
    set registers($level) 0
    set matched($level) 0
  }
  set annotated 0
  foreach target $targets {
    lassign $target pin key level is_register
    if {$is_register} {
      incr registers($level)
    }
    if {![dict exists $toggles $key]} {
      continue
    }
    sta::set_power_pin_activity $pin [expr {[dict get $toggles $key] / ($window_ns * 1e-9)}] 0.5
    incr annotated
    if {$is_register} {
      incr matched($level)
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $toggles $name] && ![sta::is_clock_src [sta::get_port_pin $port]]} {
      sta::set_power_input_port_activity $port [expr {[dict get $toggles $name] / ($window_ns * 1e-9)}] 0.5
    }
  }
  return $annotated
}

# POWER BY LEVEL
# Standard cells only, in mW, with the macros summed apart. Mean toggles per core cycle at register clock pins show
# how much of each level's tree the clock gates stop.
#
# Propagated activity counts every transition that the logic functions allow, glitches included, so the combinational
# figure of the workload comes out high and the idle share low. The verdict therefore takes the workload's registers,
# clock cells and leakage alone, which bounds its power from below.
proc level_power {} {
  global cells macros levels
  foreach level $levels {
    set power($level) 0.0
    set power($level,bound) 0.0
  }
  foreach entry $cells {
    lassign $entry inst level kind
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set power($level) [expr {$power($level) + 1e3 * $total}]
    set power($level,bound) [expr {$power($level,bound) + 1e3 * ($kind eq "logic" ? $leakage : $total)}]
  }
  set power(macros) 0.0
  foreach inst $macros {
    set power(macros) [expr {$power(macros) + 1e3 * [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  return [array get power]
}

proc clock_activity {} {
  global levels engines
  set period [expr {1e-12 * [get_property [get_clocks core_clk] period]}]
  foreach level $levels {
    set sum($level) 0.0
    set count($level) 0
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set level [level_of [get_full_name $pin] $engines]
    set sum($level) [expr {$sum($level) + [lindex [get_property $pin activity] 0] * $period}]
    incr count($level)
  }
  set result {}
  foreach level $levels {
    lappend result $level [expr {$count($level) ? $sum($level) / $count($level) : 0.0}]
  }
  return $result
}

foreach run {workload idle} file [list $::env(POWER_WORKLOAD_TOGGLES) $::env(POWER_IDLE_TOGGLES)] {
  set annotated [annotate $file]
  set power_$run [level_power]
  set clocks_$run [clock_activity]
  puts "$run: $annotated output pins annotated from $file"
  foreach level $levels {
    set share [expr {$registers($level) ? 100.0 * $matched($level) / $registers($level) : 0.0}]
    puts [format "  %-12s %6d of %6d register outputs matched (%.1f%%)" $level $matched($level) $registers($level) $share]
    if {$share < 100.0 * $least_matched} {
      puts [format "FAIL cannot run: %s has %.1f%% of its register outputs matched, at least %.0f%% needed" $level \
        $share [expr {100.0 * $least_matched}]]
      exit 1
    }
  }
}

# VERDICT
puts "standard-cell power at $corner, func, in mW (macros excluded); clock toggles per core cycle at register clock pins"
puts [format "%-12s %10s %10s %10s %8s %8s %8s %8s" level workload "bound" idle "idle %" "bound %" "workload" "idle"]
set total_workload 0.0
set total_bound 0.0
set total_idle 0.0
foreach level $levels {
  set workload [dict get $power_workload $level]
  set bound [dict get $power_workload $level,bound]
  set idle [dict get $power_idle $level]
  set total_workload [expr {$total_workload + $workload}]
  set total_bound [expr {$total_bound + $bound}]
  set total_idle [expr {$total_idle + $idle}]
  puts [format "%-12s %10.3f %10.3f %10.3f %8.1f %8.1f %8.2f %8.2f" $level $workload $bound $idle \
    [expr {100.0 * $idle / $workload}] [expr {100.0 * $idle / $bound}] [dict get $clocks_workload $level] \
    [dict get $clocks_idle $level]]
}
set share [expr {100.0 * $total_idle / $total_workload}]
set bound_share [expr {100.0 * $total_idle / $total_bound}]
puts [format "%-12s %10.3f %10.3f %10.3f %8.1f %8.1f" all $total_workload $total_bound $total_idle $share $bound_share]
puts [format "%-12s %10.3f %10s %10.3f" macros [dict get $power_workload macros] "" [dict get $power_idle macros]]
set ok [expr {$bound_share <= $limit}]
puts [format "%s idle power: %.3f mW idle, %.1f%% of the workload's lower bound of %.3f mW (%.1f%% of its estimate of %.3f mW), limit %.0f%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $total_idle $bound_share $total_bound $share $total_workload $limit]
exit [expr {!$ok}]
