# The flow's constraints after the clock tree, in both modes at once. With both corners in one session, a generated
# clock takes the slow corner's latency up to the divider at the fast corner too, so the hold repair chased shift-mode
# misses of up to 355 ps that no single corner has, and stopped at its buffer limit after 14,589 buffers (top-cts-3,
# first try). The flow times each shift phase as a clock of its own from the divider's side of its mux inputs, with
# the divider's waveform.
# Sign-off keeps the generated clocks, one corner at a time. The clock tree hook reads them again once the tree is
# balanced, since the port budgets count from the mean clock arrival, and the ECO reads them on the routed top.
namespace eval ::top_constraints {}

# Each phase is created where it leaves the divider's logic: the one pin that drives all of its clock muxes' inputs,
# found by walking back from them through buffers. Created on the mux inputs themselves, as before, a phase left out
# the wires and buffers from the divider to each mux: over the long wire and its repair buffer, the phase reached the
# management clock's mux 154 ps after the core clock's in sign-off's worst shift-mode hold path (top-signoff-5: -219.1
# ps at SS, from the core tree's link stages to the register port's scan inputs), which the flow's view did not see.
# Returns the root pin or port.
proc ::top_constraints::phase_root {pins} {
  set roots {}
  foreach pin $pins {
    while 1 {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        error "shift clocks: [get_full_name $pin] is on no net"
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $drivers] == 1 && ![llength $ports]} {
        set cell [get_cells -of_objects $drivers]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[regexp {^BUF} [get_property $cell ref_name]] && [llength $inputs] == 1} {
          set pin $inputs
          continue
        }
        set root $drivers
      } elseif {![llength $drivers] && [llength $ports] == 1} {
        set root $ports
      } else {
        error "shift clocks: [get_full_name $net] has no single driver"
      }
      break
    }
    lappend roots [get_full_name $root]
  }
  if {[llength [lsort -unique $roots]] != 1} {
    error "shift clocks: the mux inputs have roots [lsort -unique $roots]"
  }
  return $root
}

# The scan ports take the functional constraints' bound and hold exception (scan_ports "bound"), or the shift mode's
# budgets against their chains' phases (scan_ports "budgets", scan_port_budgets below), or neither for now ("later").
# An exception cannot be taken back, and an input delay with a reference pin cannot be replaced once its clock is
# created again, so a session that reads the constraints twice, as the tree stage does, reads them "later" first and
# "budgets" at the end.
proc ::top_constraints::read {{scan_ports bound}} {
  if {$scan_ports ni {bound later budgets}} {
    error "top constraints: scan ports $scan_ports, not bound, later or budgets"
  }
  set ::clock_tree_built 1
  set ::flow_scan_port_budgets [expr {$scan_ports ne "bound"}]
  uplevel #0 {read_sdc $::env(COPY_TOP_SDC)}
  # The tree stage starts from the placement's constraints, which bound the scan ports, and a second reading adds to
  # them: with the shift budgets on top of the bound, the flow read setup misses of up to -602 ps at scan inputs that
  # sign-off, one mode at a time, never sees, and repaired them (top-route-9). Without the bound the exceptions go.
  if {$scan_ports ne "bound"} {
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
  }
  set test_period [get_property [get_clocks test_clk] period]
  foreach phase {0 1 2 3} {
    set clock [get_clocks -quiet shift_clk_$phase]
    if {![llength $clock]} {
      continue
    }
    set root [::top_constraints::phase_root [get_property $clock sources]]
    delete_generated_clock $clock
    set rise [expr {$phase * $test_period}]
    create_clock -name shift_clk_$phase -period [expr {4 * $test_period}] \
      -waveform [list $rise [expr {$rise + 2 * $test_period}]] $root
  }
  # The phase's root also drives the divider's next stage, a register on test_clk, which sign-off times from test_clk
  # through the divider. The flow's phase clocks reach that input as data, and the path is dropped.
  set_false_path -from [get_clocks shift_clk_*] -to [get_clocks test_clk]
  set_clock_uncertainty -setup 150 [get_clocks shift_clk_*]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk_*]
  set_clock_groups -physically_exclusive -group [get_clocks {core_clk mgmt_clk}] -group [get_clocks {test_clk shift_clk_*}]
  set_propagated_clock [all_clocks]
  if {$scan_ports eq "budgets"} {
    ::top_constraints::scan_port_budgets
  }
}

# Sign-off's shift mode holds scan_en at 1, so no scan flop captures at D and no partition at a functional input (the
# shift constraints' NO CAPTURE AT D). The flow leaves scan_en free, and its hold repair chased such D-pin misses: up
# to 321 ps from the partitions to the top's registers behind the core tree (top-cts-3, second try, 14,589 buffers),
# and from the management registers to the core's, where the ECO put 2,684 buffers into the descriptor queue's box
# (top-eco-3). The timing repairs drop the shift clocks' paths to those pins, as sign-off does: the D pins of the top's
# scan flops, and the partitions' functional inputs, which end inside at scan flops' D pins and clock gate enables.
# The exception is set just before a repair, after the clock arrivals are read: each path's tag then carries it, and
# the arrival reader, which parses the tags' text, spent over 15 minutes in one reading of the constraints (the ECO's
# first try on top-route-12). Read once the arrivals were taken, it took under a second and a full timing update
# 10.7 s (a probe on top-route-12). Returns the number of pins.
proc ::top_constraints::drop_no_capture {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == D"]
  set partitions [get_cells -filter "ref_name == copy_engine" *]
  if {![llength $pins] || ![llength $partitions]} {
    error "shift clocks: [llength $pins] scan flop D pins, [llength $partitions] partitions"
  }
  foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
    if {![regexp {^(clk|rst_n|scan_en|test_mode|scan_in.*|VDD|VSS)$} [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  set_false_path -from [get_clocks shift_clk_*] -to $pins
  puts "Shift clocks: paths to [llength $pins] pins that capture nothing in shift mode dropped"
  return [llength $pins]
}

# The shift mode's scan port budgets (its constraints' PORT BUDGETS): 2000 ps of the 5 ns phase period outside the block,
# with a minimum of 0, against the phase of the chain behind each port. Each engine's chains run on phase (engine / 2)
# mod 4, the top's own chains on the first. Sign-off counts them from the phase's mean arrival at the top's registers;
# a phase that reaches no register of the top (engines 2 to 5) has no mean, and sign-off then counts from the phase's
# own latency where its generated clock is defined, at the clock mux inputs of its two engines, taking the earlier of
# them. The flow's phases start at the divider, so it names that mux input as the reference pin. Counted from the root
# instead, the flow read -520.8 ps at WC where sign-off read -199.7 ps at SS (scan_in[102] into engine 4, top-eco-2
# trial); counted from each engine's own mux input, it left engine 3's scan inputs 35.5 ps short under sign-off at SS,
# whose launch came from engine 2's earlier mux input (top-signoff-9). Under the functional constraints' hold exception
# the flow had never timed these paths for hold (top-signoff-7). Returns the number of ports.
proc ::top_constraints::scan_port_budgets {} {
  set budget 2000
  set engines [llength [get_ports fab_rd_valid*]]
  set engine_chains [llength [get_pins u_engine_0/scan_in*]]
  set bits [llength [get_ports scan_in*]]
  if {$engine_chains == 0 || $bits != [llength [get_ports scan_out*]]} {
    error "scan ports: $bits scan inputs, [llength [get_ports scan_out*]] scan outputs, $engine_chains chains an engine"
  }
  # Groups of ports by the engine behind them, the top's own chains as engine -1
  set groups [dict create]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set engine [expr {$bit / $engine_chains}]
    dict lappend groups [expr {$engine < $engines ? $engine : -1}] $bit
  }
  set means [dict create]
  dict for {engine group} $groups {
    set phase [expr {$engine < 0 ? 0 : ($engine / 2) % 4}]
    if {![dict exists $means $phase]} {
      dict set means $phase [at_mean_arrival shift_clk_$phase]
    }
    set outside [dict get $means $phase]
    if {[llength $outside] != 4} {
      if {$engine < 0} {
        error "scan ports: shift_clk_$phase reaches no register of the top"
      }
      set outside [list -clock shift_clk_$phase -reference_pin [::top_constraints::earliest_mux_input $phase $engines]]
    }
    set inputs [lmap bit $group {get_ports scan_in\[$bit\]}]
    set outputs [lmap bit $group {get_ports scan_out\[$bit\]}]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
    puts "Scan ports: [llength $group] on shift_clk_$phase, counted from [get_full_name [lindex $outside 3]]"
  }
  return $bits
}

# Of a phase's engine clock mux inputs, the one that the phase reaches first: the least of its arrivals (the mean of
# early and late) summed over the corners
proc ::top_constraints::earliest_mux_input {phase engines} {
  set best ""
  for {set engine 0} {$engine < $engines} {incr engine} {
    if {($engine / 2) % 4 != $phase} {
      continue
    }
    set pin [get_pins u_clock_control/engine\[$engine\].u_clock_mux/u_cell/B1]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals shift_clk_$phase]} {
      error "scan ports: shift_clk_$phase does not reach [get_full_name $pin]"
    }
    set time [tcl::mathop::+ {*}[dict values [dict get $arrivals shift_clk_$phase]]]
    if {$best eq "" || $time < $best_time} {
      set best $pin
      set best_time $time
    }
  }
  if {$best eq ""} {
    error "scan ports: no engine clock mux on shift_clk_$phase"
  }
  return $best
}

# The clock muxes and clock gates, each the one cell of its wrapper, stay as they are through a timing repair; their
# nets may still be buffered. A copy of a clock mux takes part of its registers off the shift clocks, which are created
# on the original mux's inputs: the tree builder's copy of the management clock's mux left 28 registers with no clock
# in shift mode (top-signoff-2; the tree stage fixes the muxes in place against that), and the repair's gate cloning
# may copy a mux in the same way. Returns the count.
proc ::top_constraints::hold_clock_cells {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match */u_cell [$inst getName]] && [regexp {^(ICG|AO22)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  if {$held == 0} {
    error "clock cells: no clock mux or gate cell found"
  }
  puts "Clock cells: $held clock mux and gate cells held through the timing repair"
  return $held
}

# The hold ends with the repair: global_connect passes over a cell that is not to be touched, and the tree builder's
# copy of the management clock's mux, held from its creation, kept its supply pins on no net to the end (top-route-5).
proc ::top_constraints::release_clock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match */u_cell [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}
