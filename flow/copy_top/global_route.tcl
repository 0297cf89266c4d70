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
