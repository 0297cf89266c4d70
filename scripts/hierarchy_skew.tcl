# INPUTS
source scripts/flat_design.tcl
require_environment {FLAT_CORNER FLAT_MODE}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partition_limit [expr {[info exists ::env(SKEW_PARTITION_LIMIT)] ? double($::env(SKEW_PARTITION_LIMIT)) : 80.0}]
set hierarchy_limit [expr {[info exists ::env(SKEW_HIERARCHY_LIMIT)] ? double($::env(SKEW_HIERARCHY_LIMIT)) : 100.0}]
set engines [read_flat_design $corner $mode]
set label "$mode $corner"

# REGISTER CLOCK ARRIVALS
# Each register's arrival is the mean of its early and late arrival, derates included, as in the partition's own skew
# check. Registers are grouped by clock, since the shift phases are a quarter period apart by design, and by level.
# Staging macros are no registers and are left out.
set arrivals [dict create]
set macros 0
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    incr macros
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  dict lappend arrivals $clock [list $arrival [level_of $name $engines] $name]
}
if {![dict size $arrivals]} {
  puts "FAIL cannot run: no register clock pin is clocked"
  exit 1
}

proc spread {entries} {
  set entries [lsort -real -index 0 $entries]
  return [list [llength $entries] [lindex $entries 0] [lindex $entries end]]
}

# SKEW BY CLOCK AND LEVEL
# A partition is held to its own limit, and every clock's registers across all levels to the hierarchy's.
puts "$label: register clock arrivals across copy_top and [llength $engines] partition instances"
puts "left out: $macros macro clock pins, $unclocked register clock pins with no clock or more than one"
puts [format "%-12s %-12s %9s %10s %10s %8s %8s" clock level registers earliest latest skew limit]
set ok 1
set worst_partition 0.0
set worst_hierarchy 0.0
foreach clock [lsort [dict keys $arrivals]] {
  set entries [dict get $arrivals $clock]
  foreach level [concat top $engines] {
    set members [lsearch -all -inline -exact -index 1 $entries $level]
    if {![llength $members]} {
      continue
    }
    lassign [spread $members] count earliest latest
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set limit [expr {$level eq "top" ? $hierarchy_limit : $partition_limit}]
    if {$level ne "top" && $skew > $worst_partition} {
      set worst_partition $skew
    }
    if {$skew > $limit} {
      set ok 0
    }
    puts [format "%-12s %-12s %9d %10.1f %10.1f %8.1f %8.0f%s" $clock $level $count [lindex $earliest 0] \
      [lindex $latest 0] $skew $limit [expr {$skew > $limit ? "  over" : ""}]]
  }
  lassign [spread $entries] count earliest latest
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  if {$skew > $worst_hierarchy} {
    set worst_hierarchy $skew
  }
  if {$skew > $hierarchy_limit} {
    set ok 0
  }
  puts [format "%-12s %-12s %9d %10.1f %10.1f %8.1f %8.0f%s" $clock "all levels" $count [lindex $earliest 0] \
    [lindex $latest 0] $skew $hierarchy_limit [expr {$skew > $hierarchy_limit ? "  over" : ""}]]
  puts "  earliest [lindex $earliest 2]"
  puts "  latest   [lindex $latest 2]"
}

puts [format "%s hierarchy skew %s: %.1f ps within a partition (limit %.0f), %.1f ps across the hierarchy (limit %.0f)" \
  [expr {$ok ? "PASS" : "FAIL"}] $label $worst_partition $partition_limit $worst_hierarchy $hierarchy_limit]
exit [expr {!$ok}]
