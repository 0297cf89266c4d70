# Slew and hold repair on the routed top, timed in both modes with its extracted parasitics at both corners. Existing
# cells keep their places; only the nets of new or changed cells lose their wires and are routed globally again. The
# detailed route and fill follow in eco_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
# The routed stage's SDC carries the functional constraints' hold exception on the scan ports, which a second read of
# the constraints cannot take back, so the ECO starts from an empty one and reads its own.
load_design 6_0_routed.odb 6_0_eco_start.sdc
source $::env(COPY_TOP_FLOW)/flow_constraints.tcl
source $::env(COPY_TOP_FLOW)/band_blockages.tcl
# The scan ports with the shift mode's budgets, so that their hold is repaired too (flow_constraints.tcl).
::top_constraints::read budgets
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

proc report_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, %s: setup WNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d slew and %d capacitance misses" \
      $when $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] \
      [total_negative_slack -min -scene $corner] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
}
report_slack "before repair"

set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
source $::env(FASTROUTE_TCL)

# SHIFT-MODE MANAGEMENT TREE
# In shift mode the management and core trees carry shift_clk_0 from the divider through their own muxes, and the scan
# chains join their registers. The tree stage balanced the two on a view that started the phase at the mux inputs, and
# so missed the long wire and its repair buffer in front of the management mux: on top-route-7 the management
# registers' mean arrival at SS was 775.6 ps against the core registers' 584.4 ps, and sign-off's shift-mode hold
# missed by 219.1 ps from the link stages to the register port's scan inputs. The phases now start at the divider
# (flow_constraints.tcl), and buffers of the tree stage's chain behind the management mux are taken out until the two
# means meet: one first, to measure its step, then as many as the rest of the gap holds. In the functional mode the two
# clocks are asynchronous, and the register port's budgets follow the tree.
namespace eval ::top_eco {
  variable rewire {}
}
proc ::top_eco::register_names {clock} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "ECO: $clock reaches no register"
  }
  return [lmap pin [dict keys [dict get $all $clock]] {get_full_name $pin}]
}
proc ::top_eco::shift_means {mgmt_names core_names} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  foreach names [list $mgmt_names $core_names] {
    set values {}
    dict for {pin corners} [dict get $all shift_clk_0] {
      if {[lsearch -exact -sorted $names [get_full_name $pin]] >= 0} {
        lappend values [dict get $corners WC]
      }
    }
    if {![llength $values]} {
      error "ECO: shift_clk_0 reaches none of the tree's registers"
    }
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
# The tree stage's delay buffers behind the management mux, in order from the mux. The buffer that the tree stage's
# clock net pass puts beside the mux comes first and is passed over: on top-route-12 the chain was read as empty
# behind it, while 13 delay buffers followed (sign-off's shift-mode hold path to the register port's busy_sync).
proc ::top_eco::management_chain {} {
  set net [[[[ord::get_db_block] findInst u_clock_control/u_mgmt_mux/u_cell] findITerm Y] getNet]
  set chain {}
  while 1 {
    set loads [lsearch -all -inline -not [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : ""}}] ""]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match clock_delay_buffer_* [$inst getName]]} {
      lappend chain $inst
    } elseif {![string match clock_net_copy_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}
proc ::top_eco::remove_chain_buffers {count} {
  variable rewire
  set chain [::top_eco::management_chain]
  set victims [lrange $chain 0 [expr {$count - 1}]]
  if {![llength $victims]} {
    return 0
  }
  foreach inst $victims {
    foreach name {A Y} {
      lappend rewire [[[$inst findITerm $name] getNet] getName]
    }
  }
  remove_buffers {*}[lmap inst $victims {$inst getName}]
  return [llength $victims]
}
set mgmt_names [lsort [::top_eco::register_names mgmt_clk]]
set core_names [lsort [::top_eco::register_names core_clk]]
lassign [::top_eco::shift_means $mgmt_names $core_names] mgmt_mean core_mean
puts [format "ECO: shift_clk_0 at the management registers %.1f ps, at the core registers %.1f ps (WC), chain of %d" \
  [expr {1e12 * $mgmt_mean}] [expr {1e12 * $core_mean}] [llength [::top_eco::management_chain]]]
set step 0
if {$mgmt_mean - $core_mean > 15e-12 && [::top_eco::remove_chain_buffers 1]} {
  lassign [::top_eco::shift_means $mgmt_names $core_names] after core_mean
  set step [expr {$mgmt_mean - $after}]
  set mgmt_mean $after
  set count [expr {$step > 5e-12 ? int(($mgmt_mean - $core_mean) / $step + 0.5) : 0}]
  set removed [expr {1 + [::top_eco::remove_chain_buffers $count]}]
  lassign [::top_eco::shift_means $mgmt_names $core_names] mgmt_mean core_mean
  puts [format "ECO: %d chain buffers removed at %.1f ps each; shift_clk_0 at the management registers %.1f ps, at the core registers %.1f ps (WC)" \
    $removed [expr {1e12 * $step}] [expr {1e12 * $mgmt_mean}] [expr {1e12 * $core_mean}]]
}
report_slack "after the management tree"

# CLOCK SLEW
# Leaves of the register trees serve some registers far from their other loads: a core-tree leaf at x = 287 um clocks
# two link stages' status registers at 336 and 388 um, which read 246.0 ps of clock slew at TT under sign-off against
# 60 ps (top-signoff-5, 30 pins over). Register clock pins over ECO_CLOCK_SLEW ps at either corner get copies of their
# leaf buffers, as in the partition's ECO (leaf_copies.tcl). On top-route-7, 36 register clock pins passed 55 ps at WC.
source $::env(PROJECT_ROOT)/flow/common/leaf_copies.tcl
lappend ::top_eco::rewire {*}[lmap net [::leaf_copies::repair $::env(ECO_CLOCK_SLEW)] {$net getName}]
report_slack "after the leaf copies"

# CLOCK NET SLEW
# Every clock tree pin is held to ECO_CLOCK_NET_SLEW ps, under the constraints' clock path limit of 72 ps, by sizing up
# the driver of its net, or by splitting a net whose driver is already the largest buffer (clock_nets.tcl): the
# routed top-route-12 read 89.1 ps at SS, 7 pins over, where the tree stage's pass had left weak delay buffers driving
# several loads.
source $::env(PROJECT_ROOT)/flow/common/clock_nets.tcl
lappend ::top_eco::rewire {*}[::clock_nets::upsize_drivers $::env(ECO_CLOCK_NET_SLEW)]
report_slack "after the clock drivers"

set_dont_use $::env(DONT_USE_CELLS)
# Shift mode's paths to pins that capture nothing are dropped from here on (flow_constraints.tcl).
::top_constraints::drop_no_capture
::top_constraints::hold_clock_cells

# SLEW
# The routed links are longer than the tree stage's estimate saw: 347 pins passed 320 ps at SS under sign-off, most
# of them wire buffer inputs on long links and scan inputs (top-signoff-2).
repair_design -verbose

# HOLD
# Hold is repaired to ECO_HOLD_MARGIN at both corners and in both modes. The hold buffer cells (HB*) stay barred here:
# with them the repair on top-route-5 stopped at -60.2 ps at SS after 3,823 buffers, without them it reached +6.0 ps
# at SS and -13.0 ps at FF after 8,046 (top-eco-trial-2), and a second pass gained nothing.
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose
report_slack "after repair"

# The endpoints that the repair leaves under its margin (RSZ-0064) get buffers of their own in front of their pins, while
# their setup slack stays over ECO_HOLD_SETUP_MARGIN (hold_buffers.tcl).
source $::env(PROJECT_ROOT)/flow/common/hold_buffers.tcl
::hold_buffers::repair BUFx2_ASAP7_75t_R $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_MARGIN) 12
::top_constraints::release_clock_cells
report_slack "after the hold buffers"

# PLACEMENT
# The existing cells that kept their size are locked, so that only the new buffers and the resized cells move into
# place, as in the partition's ECO. Locked too, the resized cells overlapped their neighbours (top-eco-trial-1). A new
# buffer that the repair put over a partition or in a band moves to the nearest edge with sites first.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $old_cells $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
::top_bands::clear "ECO"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of new or changed cells lose their wires, so that the router takes them again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 1] eq [[$inst getMaster] getName]
      && [lindex [dict get $old_cells $name] 0] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# The nets that the removed chain buffers joined, the clock nets of the leaf copies and the clock nets that lost
# loads to a copy or a buffer lose their wires too.
foreach name $::top_eco::rewire {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
set rewired 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [llength $new_cells] new cells, [dict size $changed] nets of new or changed cells, $rewired wires removed"
# A global route of the whole design passes over the nets that keep their wires, so it routes only those removed. The
# incremental mode took over 54 minutes on 13,218 such nets without finishing (top-eco-trial-2); this took a minute
# for 8,013.
global_route -congestion_iterations 10 -allow_congestion -verbose
# The repair judged setup on the routed parasitics, which hold no wire for its new nets: on top-eco-3 its
# hold buffers left func SS setup at -563.5 ps under sign-off. Timed again on the global route's estimate of every
# net, the stage's setup can be judged here, before the detailed route. Its hold is not comparable: the estimate
# replaces every net's extracted wires, the clock nets' among them, and on top-eco-4 read -238.8 ps at WC where the
# extracted parasitics had read +7.1 ps after the repair.
estimate_parasitics -global_routing
report_slack "on the global route"

# The stage's first half ends here with a database, so that the repair can be judged at global route and the detailed
# route (eco_route.tcl) restarts from it.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
