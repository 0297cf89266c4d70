# INPUTS
source scripts/flat_design.tcl
require_environment {FLAT_CORNER FLAT_MODE}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set margin [expr {[info exists ::env(FLAT_MARGIN)] && $::env(FLAT_MARGIN) ne "" ? double($::env(FLAT_MARGIN)) : 0.0}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] && $::env(FLAT_PATHS) ne "" ? $::env(FLAT_PATHS) : 10}]
set engines [read_flat_design $corner $mode]
set label "$mode $corner"

# ENDPOINT SLACK BY LEVEL
# Every timing endpoint counts for the level that holds it. Slack is in ps, and an unconstrained endpoint has none.
set levels [concat top $engines]
foreach level $levels {
  foreach check {max min} {
    set worst($level,$check) {}
    set total($level,$check) 0.0
    set failing($level,$check) 0
  }
  set endpoints($level) 0
}
foreach pin [sta::endpoints] {
  set level [level_of [get_full_name $pin] $engines]
  incr endpoints($level)
  foreach check {max min} {
    set slack [get_property $pin slack_$check]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst($level,$check) eq "" || $slack < $worst($level,$check)} {
      set worst($level,$check) $slack
    }
    if {$slack < 0} {
      set total($level,$check) [expr {$total($level,$check) + $slack}]
      incr failing($level,$check)
    }
  }
}

proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

puts "$label: flat timing of copy_top with [llength $engines] partition instances"
puts [format "%-12s %9s %12s %8s %9s %12s %8s %9s" level "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing endpoints]
foreach level $levels {
  puts [format "%-12s %9s %12.1f %8d %9s %12.1f %8d %9d" $level [slack_text $worst($level,max)] $total($level,max) \
    $failing($level,max) [slack_text $worst($level,min)] $total($level,min) $failing($level,min) $endpoints($level)]
}

# The timer's own figures, to show that the endpoint walk missed nothing
set design_wns(max) [expr {1e12 * [sta::worst_slack_cmd max]}]
set design_wns(min) [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "design: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $design_wns(max) \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] $design_wns(min) [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

# PATHS ACROSS A PARTITION BOUNDARY
# Every path into or out of an engine passes one of its pins, so the worst of each engine's own list are the worst
# boundary paths.
foreach check {max min} name {setup hold} {
  set crossing {}
  foreach engine $engines {
    set paths [find_timing_paths -through [get_pins $engine/*] -path_delay $check -group_path_count $path_count \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set clock [get_property $path endpoint_clock]
      lappend crossing [list $slack $start $end [expr {$clock eq "NULL" ? "no clock" : [get_name $clock]}]]
    }
  }
  set crossing [lsort -unique -real -index 0 $crossing]
  set boundary_wns($check) [expr {[llength $crossing] ? [lindex $crossing 0 0] : ""}]
  puts "worst $name paths across a partition boundary, $label:"
  foreach entry [lrange $crossing 0 [expr {$path_count - 1}]] {
    lassign $entry slack start end clock
    puts [format "  %8.1f ps  %s -> %s (%s)" $slack $start $end $clock]
  }
  if {![llength $crossing]} {
    puts "  none"
  }
}

# VERDICT
set ok 1
foreach check {max min} name {setup hold} {
  if {$design_wns($check) < -$margin} {
    set ok 0
  }
  puts [format "%s flat %s %s: WNS %.1f ps, boundary WNS %s ps, margin %.1f ps" \
    [expr {$design_wns($check) < -$margin ? "FAIL" : "PASS"}] $name $label $design_wns($check) \
    [slack_text $boundary_wns($check)] $margin]
}
exit [expr {!$ok}]
