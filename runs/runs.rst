Runs
====

Every run that decided something, newest last. WNS and TNS are setup at SS in
``func``; hold is the worst hold slack where the run measured it. Area is the
standard-cell area plus macros, in um2. A dash means the run did not reach or
measure the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - engine-synth-1
     - copy_engine
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,138
     - engine-synth-1.rst
   * - engine-place-1 (run 3)
     - copy_engine
     - global and detailed placement
     - +38.9
     - 0
     - \-
     - \-
     - \-
     - 9,591
     - engine-place-1.rst
   * - engine-cts-trial-1
     - copy_engine
     - clock tree
     - -6.7
     - \-
     - -23
     - \-
     - \-
     - \-
     - engine-cts-trial-1.rst
   * - bench-1
     - copy_top
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench-1.rst
   * - bench-2
     - copy_top
     - RTL bench, mutants, coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench-2.rst
   * - top-synth-1
     - copy_top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,922 (eight engines)
     - top-synth-1.rst
   * - top-place-1
     - copy_top
     - global and detailed placement
     - -817.0
     - -519,761
     - \-
     - \-
     - \-
     - \-
     - top-place-1.rst
   * - model-1
     - model
     - Murphi models
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - model-1.rst
   * - reset-timing-1
     - copy_top
     - RTL, directed scratch runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-timing-1.rst
   * - top-place-2
     - copy_top
     - global and detailed placement
     - -441.5
     - -89,409
     - \-
     - \-
     - \-
     - \-
     - top-place-2.rst
   * - top-place-3
     - copy_top
     - global and detailed placement
     - -70.8
     - -987.6
     - \-
     - \-
     - \-
     - \-
     - top-place-3.rst
   * - bench-3
     - copy_top
     - RTL bench, reset runs over 30 seeds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench-3.rst
   * - scan-sim-1
     - copy_engine
     - scan map and shift simulation, routed netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - scan-sim-1.rst
   * - own-checks-1
     - both
     - own checks on the routed partition and placed top
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - own-checks-1.rst
   * - engine-route-1
     - copy_engine
     - detailed route, GDS, sign-off
     - +12.8
     - 0
     - -8.0 (FF)
     - 0
     - 0
     - 11,565
     - engine-route-1.rst
   * - bench-4
     - copy_top
     - RTL bench, coverage and mutants at the freeze
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench-4.rst
   * - top-cts-1
     - copy_top
     - clock tree and repair
     - -253.5
     - -140,591
     - -830.3
     - \-
     - \-
     - \-
     - top-cts-1.rst
   * - top-route-1
     - copy_top
     - global route, stopped
     - \-
     - \-
     - \-
     - 10,544 tiles
     - \-
     - \-
     - top-route-1.rst
   * - engine-route-2
     - copy_engine
     - rebuilt from the floorplan to GDS, sign-off
     - +22.0
     - 0
     - -0.7 (SS, one endpoint)
     - 0
     - 0
     - 11,747
     - engine-route-2.rst
   * - engine-eco-2
     - copy_engine
     - ECO on the routed partition, sign-off (hand-off)
     - +5.9
     - 0
     - +6.1
     - 0
     - 0
     - 11,747
     - engine-route-2.rst
   * - top-cts-2
     - copy_top
     - placement and clock tree, stopped in hold repair
     - -177.5 (placement)
     - -21,790
     - \-
     - \-
     - \-
     - \-
     - top-cts-2.rst
   * - top-cts-3
     - copy_top
     - synthesis to clock tree
     - -197.9
     - -34,843
     - -156.0
     - \-
     - \-
     - \-
     - top-cts-3.rst
   * - top-route-2
     - copy_top
     - global route, stopped
     - \-
     - \-
     - \-
     - 7,238 tiles
     - \-
     - \-
     - top-route-2.rst
   * - bench-5
     - copy_top
     - RTL bench, tests for partition mutant survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench-5.rst
   * - scan-sim-2
     - copy_engine
     - chain map and scan shift on the hand-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - scan-sim-2.rst
   * - top-route-3 (run A)
     - copy_top
     - first detailed route iteration, stopped in the second
     - -224.4 (tree)
     - -22,192 (tree)
     - -122.7 (tree)
     - 14,093
     - 48,840
     - \-
     - top-route-3.rst
   * - top-route-3 (run B)
     - copy_top
     - detailed route, second iteration
     - -204.0 (tree)
     - -21,111 (tree)
     - -128.6 (tree)
     - 13,776
     - 44,413 (first iteration)
     - \-
     - top-route-3.rst
   * - top-signoff-1
     - copy_top
     - sign-off and own checks of the routed top
     - -443.8
     - -281,300
     - -209.1
     - 13,776
     - 17,646
     - \-
     - top-signoff-1.rst
   * - gatesim-shift-1
     - copy_top
     - gate-level runs on top-route-3's final netlist, partitions' assertions
       standing down in scan shift
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - gatesim-shift-1.rst
   * - mutant-tests-2
     - copy_engine
     - bench and mutants, two more error cases
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant-tests-2.rst
   * - engine-ir-1
     - copy_engine
     - drop map and a trial grid to global route, route stopped
     - +1.3 (global route, trial)
     - \-
     - +11.6 (global route, trial)
     - 0
     - 2,843 (second iteration, stopped)
     - \-
     - engine-ir-1.rst
   * - top-route-4
     - copy_top
     - taller spine, units gathered, to detailed route
     - -106.6 (tree)
     - -14,677 (tree)
     - -168.6 (tree)
     - 0
     - 28,500 (first iteration)
     - \-
     - top-route-4.rst
   * - top-signoff-2
     - copy_top
     - sign-off (without DRC) and own checks of the routed top
     - -219.5
     - -8,183
     - -252.9 (shift)
     - 0
     - 1,830
     - \-
     - top-signoff-2.rst
   * - top-eco-trial-1
     - copy_top
     - ECO on top-route-4's final database: repair and placement, incremental global route stopped
     - -219.5 (flow's view)
     - \-
     - +6.1 SS, -56.6 FF (flow's view, after the repair)
     - \-
     - \-
     - \-
     - top-eco-trial-1.rst
   * - top-route-5
     - copy_top
     - taps at the cut row ends, grid halo, squares at 0.35, to the final report
     - -104.8 (tree)
     - -26,446 (tree)
     - -94.7 (tree)
     - 0
     - 488
     - \-
     - top-route-5.rst
   * - top-signoff-3
     - copy_top
     - sign-off (without DRC and routing) and own checks of the routed top
     - -266.8
     - -13,310
     - -250.7 (shift)
     - 0
     - 488
     - \-
     - top-signoff-3.rst
   * - engine-eco-3
     - copy_engine
     - ECO with leaf buffer copies on engine-route-2, routed, signed off in both workloads
     - +4.6
     - 0
     - -0.9 (FF)
     - \-
     - 0
     - \-
     - engine-eco-3.rst
   * - top-eco-trial-2
     - copy_top
     - ECO on top-route-5's final database: repair, placement and global route, stopped before the detailed route
     - -272.3 (flow's view)
     - \-
     - +6.0 SS, -13.0 FF (flow's view, after the repair)
     - \-
     - \-
     - \-
     - top-eco-trial-2.rst
   * - top-route-6
     - copy_top
     - fixed clock muxes, leaf delays, M7 straps over the partitions, dispatch square at 0.25, to the final report
     - -136.3 (tree)
     - -10,690 (tree)
     - -98.7 (tree)
     - 0
     - 19
     - \-
     - top-route-6.rst
   * - top-signoff-4
     - copy_top
     - sign-off in both workloads (without DRC and routing) and own checks of the routed top
     - -248.4
     - -13,950
     - -297.0 (shift)
     - 0
     - 19
     - \-
     - top-signoff-4.rst
   * - engine-eco-4
     - copy_engine
     - ECO trial with a 10 ps hold margin on engine-route-2, routed, signed off in both workloads; not taken
     - +2.4
     - 0
     - -3.9 (FF)
     - \-
     - 0
     - \-
     - engine-eco-4.rst
   * - top-route-7
     - copy_top
     - grid for the partitions' functional current, hold buffer cells in the tree stage, to the final report
     - -134.5 (tree)
     - -10,898 (tree)
     - -61.6 (tree)
     - 63
     - 0
     - \-
     - top-route-7.rst
   * - top-signoff-5
     - copy_top
     - sign-off in both workloads (without DRC and routing, which were started and stopped) and own checks of the routed top
     - -342.7
     - -37,290
     - -219.1 (shift)
     - 63
     - 0
     - \-
     - top-signoff-5.rst
   * - top-signoff-6
     - copy_top
     - DRC of top-route-7 (684 of 3,420 windows, pass); routing and LVS started and stopped; the partition's sign-off repeated on its GDS as written again
     - \-
     - \-
     - \-
     - \-
     - 0 (deck)
     - \-
     - top-signoff-6.rst
   * - top-eco-1
     - copy_top
     - ECO on top-route-7: shift-mode management tree trimmed, 14 leaf copies, slew and hold repair (4,114 cells), detailed route from the guides, to the final report and GDS; the top's hand-off
     - -342.6 (flow)
     - \-
     - +6.0 WC, -22.6 BC (flow)
     - 0
     - 0
     - \-
     - top-eco-1.rst
   * - top-signoff-7
     - copy_top
     - sign-off of top-eco-1's layout in both workloads (without routing and LVS), scan chains and scan shift
     - -351.4
     - -32,570
     - -199.7 (shift)
     - 0
     - 0
     - \-
     - top-signoff-7.rst
   * - top-signoff-8
     - copy_top
     - the command's routing check on top-eco-1's layout: no rule violation, open, short or net outside the die (67 minutes, two threads)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-signoff-8.rst
   * - top-eco-2
     - copy_top
     - ECO on top-route-7 as top-eco-1, with the scan ports' shift budgets and hold buffers for the last endpoints (5,378 cells), to the final report and GDS; the top's hand-off
     - -342.6 (flow)
     - \-
     - +6.0 WC, -4.3 BC (flow)
     - 0
     - 0
     - \-
     - top-eco-2.rst
   * - top-signoff-9
     - copy_top
     - sign-off of top-eco-2's layout in both workloads, DRC, LVS and routing (each passes), scan chains and scan shift, own checks
     - -342.7
     - -43,580
     - -43.8 (shift FF)
     - 0
     - 0 (deck)
     - \-
     - top-signoff-9.rst
   * - bench-6
     - copy_top, copy_engine
     - RTL bench on the link stages' output registers, a stall run on every link, coverage and mutants of both levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench-6.rst
   * - engine-route-3
     - copy_engine
     - from the floorplan with M5 and M6 straps at 2.7 um, a 72 ps clock path limit and the clock net slew pass, to the final report; ECO stopped in detailed routing (DRT-1231); routed layout signed off in part (drop 0.36%, passes)
     - +0.6 (global route, flow's view)
     - 0
     - -5.2 (FF, sign-off command)
     - 0
     - 0
     - \-
     - engine-route-3.rst
   * - top-route-8
     - copy_top
     - trials of the link amendments and the designed core clock, synthesis to the tree stage; global route stopped (GRT-0183)
     - \-
     - \-
     - -53.7 (tree stage, flow's view)
     - \-
     - \-
     - \-
     - top-route-8.rst
   * - top-route-9
     - copy_top
     - five tree stages on top-route-8's placement (equal-wire taps, leaf rounds on a fixed ninth decile, the scan ports' functional bound off), a sixth from synthesis with the read stages' gate removed, and five global routes without the tree's non-default rules, each with no overflow
     - -332.0 (sixth run, global route, flow's view, WC)
     - -303,827.3 (sixth run, global route, flow's view, WC)
     - -97.8 (sixth run, global route, flow's view, BC)
     - 0
     - \-
     - \-
     - top-route-9.rst
   * - mutant-tests-3
     - copy_engine
     - the partition draw's five survivors through resets, errors, stalls and the deepest backlog on a paired build; none reaches a port, the bench unchanged
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant-tests-3.rst
   * - engine-eco-5
     - copy_engine
     - engine-route-3's ECO with every net routed again and a threshold swap; sign-off on both workloads open only on the mutant bar
     - +19.2 (sign-off command)
     - 0
     - +5.2 (FF, sign-off command)
     - \-
     - 0
     - 11,549.3
     - engine-eco-5.rst
   * - bench-7
     - copy_top, copy_engine
     - RTL bench with checks of status release, the PI step's wait under ordered switches and the reset reports, each failing before the RTL change; coverage and mutants of both levels
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench-7.rst
   * - engine-route-4
     - copy_engine
     - from synthesis on the RTL of bench-7 to the final report, its ECO (engine-eco-6, the hand-off) with the threshold swap, views, and sign-off open only on the mutant bar; clock slew at every clock tree pin within 72 ps
     - +13.4 (sign-off command)
     - 0
     - +1.9 (FF, sign-off command)
     - 0
     - 0
     - 11,540.2
     - engine-route-4.rst
   * - top-route-10
     - copy_top
     - the RTL of bench-7 from synthesis to global route on early partition views from engine-route-4's tree stage
     - -258.3 (global route, a probe, WC)
     - -206,898.4 (global route, a probe, WC)
     - -104.0 (global route, a probe, BC)
     - 3
     - \-
     - \-
     - top-route-10.rst
   * - top-route-11
     - copy_top
     - the RTL of bench-7 from synthesis to the final report on the partition's hand-off views; one short on the global route's overflowed net; chains over the length limit; clock slew 255.4 ps against 72 ps; sign-off in part
     - -132.8 (sign-off command)
     - -56,130 (sign-off command)
     - -118.3 (SS, sign-off command)
     - 261
     - 14
     - 16,236 (top's cells, sign-off command)
     - top-route-11.rst
   * - top-route-12
     - copy_top
     - the RTL of bench-7 with 35 top chains, the tree stage's slew pass on the clock ports and after the balancing, from synthesis to the final report; clock tree pins 89.1 ps at SS (7 over 72 ps)
     - -108.0 (global route, a probe, WC)
     - -84,346.3 (global route, a probe, WC)
     - -157.8 (global route, a probe, WC)
     - 0
     - 2
     - \-
     - top-route-12.rst
   * - top-eco-3
     - copy_top
     - ECO on top-route-12: clock tree pins held to 60 ps on the routed parasitics, 3 of 13 management chain buffers out, slew and hold repair (5,427 cells), to the final report and GDS; 5,589 route markers in the descriptor queue
     - -109.4 (flow's view after repair, WC)
     - \-
     - +3.3 (flow's view after repair, BC)
     - 3,444 (the ECO's global route)
     - 5,589
     - \-
     - top-eco-3.rst
   * - top-signoff-10
     - copy_top
     - sign-off of top-eco-3's layout in both workloads (LVS stopped for memory), scan chains and scan shift, own checks
     - -563.5
     - -198,600
     - -160.2 (shift SS)
     - \-
     - 733 (deck, 684 windows)
     - 16,595 (top's cells, sign-off command)
     - top-signoff-10.rst
   * - top-eco-4
     - copy_top
     - ECO on top-route-12 with shift mode's paths to scan flops' D pins and the partitions' functional inputs dropped; the detailed route stopped in its fifth iteration when the session ended, so no final database
     - -114.8 (the ECO's global route, flow's view, WC)
     - \-
     - +3.3 (flow's view after repair, BC)
     - 47 (the ECO's global route)
     - 395 (after the fourth iteration)
     - \-
     - top-eco-4.rst
   * - top-stitch-trial-1
     - copy_top
     - trial placement on early partition views: chains stitched by clock tree (8 cross-tree hops against 552 in the strip order), tree stage stopped (views without the partition's tree)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-stitch-trial-1.rst
   * - engine-route-5
     - copy_engine
     - engine-route-4 and its ECO laid out again from the committed files on a new machine, every flow figure equal; the hand-off of the current RTL
     - +16.6 (flow's view, WC)
     - 0
     - +1.9 (flow's view, BC)
     - 0
     - 0
     - \-
     - engine-route-5.rst
   * - top-route-13
     - copy_top
     - the current flow from synthesis around engine-route-5: chains by clock tree, the clock net pass's keep-helpful rule; through global route (no overflow); the detailed route stopped when the session ended, so no routed database
     - -107.0 (tree stage, flow's view, WC)
     - \-
     - -59.1 (tree stage, flow's view)
     - 0
     - \-
     - \-
     - top-route-13.rst
   * - engine-route-6
     - copy_engine
     - engine-route-5 laid out again from the committed files on a slower machine (2.1 to 2.4 times each stage's time), every flow figure equal; the top was not laid out around it
     - +16.6 (flow's view, WC)
     - 0
     - +1.9 (flow's view, BC)
     - 0
     - 0
     - \-
     - engine-route-6.rst
