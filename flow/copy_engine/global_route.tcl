# SLACK AND CLOCK ARRIVALS AT GLOBAL ROUTE
# Written beside the stage's log, so that timing and the tree can be judged before detailed routing starts.
set report [open $::env(REPORTS_DIR)/global_route_timing.rpt w]
foreach name $::env(CORNERS) {
  puts $report [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $name \
    [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
    [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
# The stage reads the written constraints, which no longer load the arrival helpers.
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
dict for {corner mean} $means {
  set latencies [lmap {pin corners} $register_pins {dict get $corners $corner}]
  puts $report [format "%s registers at %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
    [expr {1e12 * [tcl::mathfunc::min {*}$latencies]}] [expr {1e12 * [tcl::mathfunc::max {*}$latencies]}] [expr {1e12 * $mean}] \
    [expr {1e12 * ([tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies])}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/global_route_timing.rpt]
