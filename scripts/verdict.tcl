# Each check prints PASS or FAIL with its target, and the script counts the failures.
set failures 0

proc verdict {ok target detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $target: $detail"
  if {!$ok} {
    incr failures
  }
}

# The first few of a list, for a failure's detail
proc first {items {count 5}} {
  return [expr {[llength $items] ? ": [join [lrange $items 0 [expr {$count - 1}]] {, }][expr {[llength $items] > $count ? ", ..." : ""}]" : ""}]
}
