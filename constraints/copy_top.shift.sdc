# CLOCKS
create_clock -name test_clk -period 1250 [get_ports test_clk]
set_clock_uncertainty -setup 150 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Shift clocks
# The Johnson divider's four phases rise on test_clk edges 1, 3, 5 and 7 of every eight. Each is
# created where it enters its clock muxes, one gate after the divider flop, because the tree
# builder stops on a generated clock created on a register's own output. The top and engines 0
# and 1 take the first phase, and each further pair of engines the next, so with six engines the
# fourth phase drives nothing and is not created.
set engines [llength [get_ports fab_rd_valid*]]
set phase_pins [list [get_pins {u_clock_control/u_core_mux/u_cell/B1 u_clock_control/u_mgmt_mux/u_cell/B1}] {} {} {}]
for { set engine 0 } { $engine < $engines } { incr engine } {
  set phase [expr { ($engine / 2) % 4 }]
  lset phase_pins $phase [concat [lindex $phase_pins $phase] [get_pins u_clock_control/engine\[$engine\].u_clock_mux/u_cell/B1]]
}
foreach phase {0 1 2 3} edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}} {
  if { [llength [lindex $phase_pins $phase]] } {
    create_generated_clock -name shift_clk_$phase -source [get_ports test_clk] -edges $edges [lindex $phase_pins $phase]
  }
}
set_clock_uncertainty -setup 150 [get_clocks shift_clk_*]
set_clock_uncertainty -hold 8 [get_clocks shift_clk_*]

# MODE
# Scan shift: test mode selects the shift phases at every clock mux and opens the root gates,
# and scan enable selects the scan inputs.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# NO CAPTURE AT D
# scan_en at 1 reaches the SE pin of every scan flop, in the top and in the partitions (the scan chain check traces
# each to the scan_en port), so every scan flop takes its scan input in this mode and none captures at D. The scan
# flops' Liberty views keep a setup and a hold check on D with no condition, beside the ones that hold for SE low, and
# the timer applies them with scan_en held: a path that ends at a scan flop's D pin is false here. A partition's
# functional inputs end inside it at scan flops' D pins and at two clock gates' enables, which SE at 1 overrides (568
# inputs traced on the partition's hand-off netlist), and its chains start at its scan_in pins, which the block's
# scan_in ports drive; so a path that ends at a partition's functional input is false too (the partitions' Liberty
# views carry those D checks to their pins). Timed, the partitions' paths into the top's D pins missed hold by up to
# 160.2 ps and the top's paths into the partitions' inputs setup by up to 133.0 ps, at SS, on the skew between the
# shift clocks' trees (top-signoff-10).
# The reset synchronizers' first stages are left timed, so that both resets keep their bound (ASYNCHRONOUS RESETS
# below) in this mode too. Before the flow's scan replacement the netlist has no scan flop, and then no such exception.
set scan_flops {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *] {
  if {![string match *_reset_sync/stage_1* [get_full_name $cell]]} {
    lappend scan_flops $cell
  }
}
if {[llength $scan_flops]} {
  # The scan flops' D pins (above)
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
set partition_inputs {}
foreach partition [get_cells -filter "ref_name == copy_engine" *] {
  if {![get_property $partition is_hierarchical]} {
    foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
      if {![regexp {^(clk|rst_n|scan_en|test_mode|scan_in.*|VDD|VSS)$} [get_property $pin lib_pin_name]]} {
        lappend partition_inputs $pin
      }
    }
  }
}
if {[llength $partition_inputs]} {
  # The partitions' functional inputs, where they are Liberty views (above)
  set_false_path -to $partition_inputs
}

# CLOCK PATH TRANSITION
# Register clock pins may see 60 ps at TT, and the tree's cells pass an edge about a fifth slower at SS, so every pin
# on a clock path is held to 72 ps, which the trees are built to meet at SS.
set_max_transition -clock_path 72 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# 40% of the 5 ns shift period outside the block, against the phase of the chain behind each port
# and counted from its mean clock arrival. The top's own chains and every port of its own logic run
# on the first phase.
source /opt/signoff/sdc.tcl
set budget 2000

# Engine chains
set engine_chains [llength [get_pins u_engine_0/scan_in*]]
for { set engine 0 } { $engine < $engines } { incr engine } {
  set outside [at_mean_arrival shift_clk_[expr { ($engine / 2) % 4 }]]
  set inputs {}
  set outputs {}
  for { set chain 0 } { $chain < $engine_chains } { incr chain } {
    set bit [expr { $engine * $engine_chains + $chain }]
    lappend inputs [get_ports scan_in\[$bit\]]
    lappend outputs [get_ports scan_out\[$bit\]]
  }
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# Top chains, fabric links and register port
set outside [at_mean_arrival shift_clk_0]
set inputs [get_ports {fab_rd_valid* fab_rd_data* fab_rd_be* fab_rd_tag* fab_rd_last* fab_rd_error* fab_wr_ready* fab_hdr_ready reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {fab_rd_ready* fab_wr_valid* fab_wr_data* fab_wr_be* fab_wr_last* fab_hdr_valid fab_hdr_write fab_hdr_engine* fab_hdr_tag* fab_hdr_address* fab_hdr_length* reg_ack reg_rdata*}]
for { set bit [expr { $engines * $engine_chains }] } { $bit < [llength [get_ports scan_in*]] } { incr bit } {
  lappend inputs [get_ports scan_in\[$bit\]]
  lappend outputs [get_ports scan_out\[$bit\]]
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# ASYNCHRONOUS RESETS
# Both resets are asynchronous inputs that reach only their own domain's two-flop synchronizer.
# The wire to it is bounded to one core period, and hold is not checked against a clock that
# the reset does not follow.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]
