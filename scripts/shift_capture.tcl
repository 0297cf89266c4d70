# The top's shift constraints drop every path that ends at a partition's functional input, since in shift mode such
# an input captures nothing (NO CAPTURE AT D). That holds while each of them ends inside the partition only at scan
# flops' D pins, which take the scan input with scan_en at 1, at clock gates' enables, which SE at 1 overrides, or at
# output ports. This traces every input of the partition's netlist but its clock, reset, scan and test pins to its
# timing endpoints, and fails on any other.
source scripts/verdict.tcl
foreach name {CAPTURE_NETLIST LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL cannot run: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CAPTURE_NETLIST)]} {
  puts "FAIL cannot run: $::env(CAPTURE_NETLIST) is not readable"
  exit 1
}
if {[info commands suppress_message] eq ""} {
  proc ::suppress_message {tool id} {
    suppress_msg $id
  }
}
source scripts/corner_libraries.tcl
read_corner_libraries slow
read_verilog $::env(CAPTURE_NETLIST)
if {![link_design copy_engine]} {
  puts "FAIL cannot run: copy_engine does not link"
  exit 1
}

set inputs 0
set kinds [dict create]
set others {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in.*)$} $name]} {
    continue
  }
  incr inputs
  foreach path [find_timing_paths -from $port -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      dict incr kinds "output port"
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [get_property $pin lib_pin_name]
    if {[string match SDF* $cell] && $lib_pin eq "D"} {
      dict incr kinds "scan flop D"
    } elseif {[string match ICG* $cell] && $lib_pin eq "ENA"} {
      dict incr kinds "clock gate ENA"
    } else {
      lappend others "$name to [get_full_name $pin] ($cell)"
    }
  }
}
if {$inputs == 0} {
  puts "FAIL cannot run: the netlist has no functional input"
  exit 1
}
set found [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]
verdict [expr {![llength $others]}] "shift capture" \
  "$inputs functional inputs end at $found; [llength $others] other endpoints[first $others]"
exit $failures
