# INCREMENTAL ROUTES
# The stage routes again after power recovery without -allow_congestion, so the congestion that the main route was
# allowed to leave stopped it there (GRT-0116, top-route-2, first try). The incremental routes take the same allowance.
namespace eval ::top_grt {}
if {[info commands ::top_grt::global_route] eq ""} {
  rename global_route ::top_grt::global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::top_grt::global_route {*}$args
  }
}

# CLOCK NETS WITHOUT NON-DEFAULT RULES
# The tree builder gives its root nets a non-default rule (double spacing). The router's two-dimensional stage and its
# three-dimensional layer assignment count such a net's tracks differently, and with the congestion iterations that
# the read links need, the route stopped with a heap underflow in three-dimensional maze routing (GRT-0183) in every
# run on the amended RTL (top-route-8, first and third runs). Taking the rules off the tree's nets before the route
# removes the mismatch. The trunk, arms and taps keep their buffering and layers; their coupling is read from the
# extracted parasitics at sign-off.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route.tcl: non-default rule taken off $ndr_nets nets"
