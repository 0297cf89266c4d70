source $::env(PROJECT_ROOT)/constraints/copy_top.func.sdc

# FLOW ONLY
# scan_en is left free, so that repair buffers its net to every scan flop and clock gate. It is constant in each
# sign-off mode, so its own paths need no timing.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# The ports and the partitions' pins have no slew limit of their own. The kit's 320 ps, applied to every pin, makes
# repair buffer the long wires to them.
set_max_transition 320 [current_design]

# BOTH MODES AFTER THE TREE
# From the tree on, test_mode is left free too, so that hold is repaired on the shift paths together with the
# functional ones. Each clock mux then passes both its clocks, and the functional and shift clocks are kept apart as
# physically exclusive groups. The clocks pass the muxes under their own names: generated clocks on the mux outputs
# would make paths between the top and a partition cross clocks, which gets no reconvergence credit (about 150 ps of
# pessimism on the shared trunk at the slow corner).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_case_analysis [get_ports test_mode]
  # test_mode is constant in each sign-off mode, so its own paths need no timing.
  set_false_path -from [get_ports test_mode]
  set_clock_groups -physically_exclusive -group [get_clocks {core_clk mgmt_clk}] -group [get_clocks {test_clk shift_clk_*}]
}
