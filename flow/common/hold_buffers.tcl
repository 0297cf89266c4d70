# HOLD BUFFERS FOR THE LAST ENDPOINTS
# Used by the top's ECO after repair_timing -hold, which can stop with RSZ-0064 and leave endpoints short of its margin:
# on top-route-7 it left -22.6 ps at the fast corner after 3,851 buffers, at the fabric read ports into the read stages,
# whose beat clocks arrive about 120 ps after the port budget's mean register (top-eco-1; sign-off -34.2 ps at FF,
# top-signoff-7). Each endpoint still under the margin gets one buffer of the given cell in front of its pin in each
# pass, placed at the pin, until it meets the margin, reaches the limit of buffers, or its setup slack would fall under
# the setup margin: a buffer that takes the setup slack under it is taken out again and the endpoint is left. Ports and
# pins on clock nets are left to the report. Times are in the library's unit, ps on this kit.
# Returns the count of buffers that stay.
namespace eval ::hold_buffers {}

# The endpoints under the hold margin, as a dict of pin name to {slack pin}
proc ::hold_buffers::short_endpoints {margin} {
  set short [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 0]} {
      dict set short $name [list $slack $pin]
    }
  }
  return $short
}

# Takes a buffer out again: its load goes back onto its input net. (remove_buffers with a name that matches nothing
# takes out every buffer, the clock trees too, so it is not used here.)
proc ::hold_buffers::take_out {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    error "hold buffers: [$buffer getName] cannot be taken out"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc ::hold_buffers::repair {cell margin setup_margin limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added [dict create]
  set left [dict create]
  set serial 0
  for {set pass 1} {$pass <= $limit} {incr pass} {
    set short [::hold_buffers::short_endpoints $margin]
    set placed {}
    dict for {name found} $short {
      lassign $found slack pin
      if {[dict exists $left $name]} {
        continue
      }
      if {[$pin is_top_level_port]} {
        dict set left $name "a port"
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        dict set left $name "on a clock net"
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_margin} {
        dict set left $name [format "setup slack %.1f ps" $setup]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      # insert_buffer appends a number to the names that it is given, and puts the module's path in front of a buffer
      # that it adds inside a module, so the buffer is kept as an object.
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name "hold_end_$serial" -net_name "hold_end_net_$serial" \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]]]
      incr serial
      lappend placed [list $name $pin $buffer]
    }
    if {![llength $placed]} {
      break
    }
    # A buffer that takes its endpoint's setup slack under the margin goes again.
    set removed 0
    foreach item $placed {
      lassign $item name pin buffer
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_margin} {
        ::hold_buffers::take_out $buffer
        dict set left $name [format "setup slack %.1f ps with one more buffer" $setup]
        incr removed
      } else {
        dict incr added $name
      }
    }
    puts [format "Hold buffers, pass %d: %d endpoints under %.1f ps, %d buffers placed, %d taken out again" \
      $pass [dict size $short] $margin [llength $placed] $removed]
  }
  set total [tcl::mathop::+ 0 {*}[dict values $added]]
  set short [::hold_buffers::short_endpoints $margin]
  puts "Hold buffers: $total placed at [dict size $added] endpoints; [dict size $short] endpoints remain under $margin ps"
  set shown 0
  dict for {name found} $short {
    set slack [lindex $found 0]
    set why [expr {[dict exists $left $name] ? [dict get $left $name] : "the limit of $limit buffers"}]
    puts [format "Hold buffers: %s at %.1f ps left: %s" $name $slack $why]
    if {[incr shown] == 20} {
      break
    }
  }
  return $total
}
