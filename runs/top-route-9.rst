Top route 9: global route on the amended RTL, and the core clock balanced at both corners
===========================================================================================

Trials of the top's tree stage and global route on the amended RTL
(runs/rtl-freeze.rst), the first five from top-route-8's third run's
placement (the write stages in their own regions), the sixth from synthesis
on the RTL with the read stages' gate removed, all on engine-route-3's views
as written from its routed layout. Seven threads on CPUs 8 to 14 for the global
routes; two threads on two CPUs for the tree stages, beside the partition's
ECO on CPUs 0 to 7. Nothing here is routed in detail or signed off: the
top's hand-off stays top-eco-2.

Global route without the clock nets' non-default rules
------------------------------------------------------

Both global routes of top-route-8 stopped in three-dimensional maze routing
with a heap underflow (GRT-0183) after their congestion iterations. The tree
builder gives its root nets a non-default rule (double spacing), and the
router's two-dimensional stage and its layer assignment count such a net's
tracks differently. The stage now takes the rule off every net before it
routes (``flow/copy_top/global_route.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Nets without the rule
     - Overflow
     - Wire
     - Time, peak memory
   * - top-route-8's third tree stage, routed again
     - 553
     - none
     - 3,226,883 um
     - 15 min 25 s, 5.9 GB
   * - first run
     - 567
     - none
     - 3,224,866 um
     - 14 min 43 s, 5.9 GB
   * - second run
     - 481
     - none
     - 3,233,723 um
     - 15 min 12 s, 5.9 GB
   * - fourth run
     - 612
     - none
     - 3,237,877 um
     - 14 min 15 s, 5.9 GB
   * - sixth run
     - 564
     - none
     - 3,240,385 um
     - 22 min 31 s on 2 threads, 5.9 GB

Every global route on the amended RTL now finishes, with no overflow, after
the same congestion iterations; the layers are used to 36.0% (M2), 17.8%
(M3), 18.6% (M4), 8.2% (M5), 12.4% (M6) and 1.4% (M7) in the first run.

Tree stage changes and their figures
------------------------------------

All figures are the flow's own, at the end of the tree stage's balancing
(WC unless named), before its timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Top's core registers (BC)
     - Partitions' registers (BC)
     - Hold buffers, hold after repair
   * - top-route-8, third
     - (before)
     - 1,000.8 to 1,278.2, mean 1,028.5
     - 996.6 to 1,025.6
     - 10,452, -168.4 ps
   * - first
     - a buffer behind the core mux for the taps; the nets from each
       partition's mux to its clock pin marked as clock nets, so the slew
       pass sizes the root gates; a leaf below another leaf delayed in the
       same round waits for the next round
     - 907.0 to 1,022.6, mean 930.3 (530.6 to 623.9)
     - 911.3 to 932.4 (555.1 to 582.4)
     - 10,950, -22.7 ps
   * - second
     - every tap chain and arm runs the wire of the longest (556.7 um and
       215.5 um), odd buffers stepping aside; a buffer beside the root at
       the head of each tap; the leaves' target fixed at the first round's
       median
     - 1,042.2 to 1,148.1, mean 1,069.0 (679.7 to 768.1)
     - 1,055.5 to 1,071.1 (665.5 to 674.4)
     - 11,085, -89.9 ps
   * - third
     - the leaves' target at the registers' ninth decile
     - 1,068.1 to 1,177.2, mean 1,105.2 (692.1 to 768.1)
     - 1,087.0 to 1,102.5 (681.8 to 690.7)
     - 11,766, -118.1 ps
   * - fourth
     - the leaves' first round puts in seven tenths of the gap
     - 1,068.1 to 1,148.1, mean 1,087.6 (692.1 to 768.1)
     - 1,087.0 to 1,102.5 (681.8 to 690.7)
     - 10,964, -74.5 ps
   * - fifth
     - the scan ports' functional bound taken off at the tree stage's
       second reading of the constraints
     - as the fourth
     - as the fourth
     - 11,054, -74.5 ps
   * - sixth
     - the read stages' beat registers without their clock gate (RTL), all
       stages again from synthesis
     - 952.5 to 1,320.9, mean 976.2 (624.4 to 866.0)
     - 964.0 to 976.8 (618.9 to 625.8)
     - 12,644, -83.4 ps

Findings:

- The first run's root gates and clock pins: in top-route-8's third run the
  partitions' clock pins took 180 ps of edge at SS behind ICGx1 root gates,
  since no pass saw those nets. Marked as clock nets, the gates were sized
  up (engine 2's root gate is an ICGx5 in the third run).
- The buffer behind the core mux did not hold alone in the first run: the
  slew pass split it, and its copies hung on the mux's net again (150.8 ps
  of edge at the mux at SS in a probe with the platform's default clock
  wire resistance, see below). From the
  second run each tap starts beside the root, and the mux drives the root
  alone.
- The leaves' rounds chased their target in the first run (a median taken
  again each round: 899.1, 911.7 and 923.1 ps, with 367, 200 and 250 leaves
  still early); with the target fixed they close (251, 22 and 1 leaves in
  the second run; 660, 82, 16 and 9 in the fourth).
- The detours (second run) put every tap and arm on the same wire, so that
  the tap delays scale alike between the corners; the cost is insertion,
  1,069 ps at WC against 930 ps.
- Hold repair took 10,950 to 11,766 buffers in every run. Before repair, at
  BC on the second run's balanced tree (placement parasitics with the
  default clock wire resistance, see below; the first run's written
  constraints), 17,039 endpoints missed hold: 5,596 between the
  partitions' outputs and the link stages' registers, 3,767 along the link
  stages' scan chains (timed under both the core clock and the first shift
  phase), 878 from ``fab_wr_ready`` and 651 from ``fab_rd_data`` into the
  link stages, and the rest in small groups. These come from the top's
  registers standing later than the partitions' at BC (in the fourth run
  their mean 17 to 26 ps later, their latest 77 to 86 ps later) while the
  balance is set at WC, and from the spread of the top's registers (80 ps
  at WC in the fourth run; in the third the latest stood on the east
  column's lowest and middle taps).
- Timing in the flow's view after the first run's global route, one corner
  loaded at a time (``test_mode`` held at 0): setup at WC -368.3 ps on
  engine 0's ``fab_wr_valid`` register, hold at BC -39.4 ps. After the
  second run's: setup -306.6 ps on the same register, hold at BC -98.7 ps.
  After the fourth run's: setup -252.0 ps, hold at BC -91.0 ps, with
  setup TNS of -341,495 ps at WC. The worst setup paths run from
  ``fab_wr_ready`` through the hold buffers that the tree stage put on it
  (268 ps of them on engine 5's in the first run) into the output
  registers' hold multiplexers, and, in the fourth run, from ``fab_rd_valid``
  into the read stages' beat gate enables (-252.0 ps on engine 4's), from
  descriptor dispatch into engine 4's ``desc_data`` (-220.1 ps) and into the
  header stages' load selects (-208.6 ps on engine 0's). After the sixth
  run's (the read stages without their gate): setup -332.0 ps at WC on
  engine 1's ``fab_rd_ready`` register, whose input joins the engine's
  ``rd_ready`` pin and the reset control's engine resets, then the reset
  control's ``engine_reset_hold`` registers (-309.8 ps) and the write ports
  (-274.3 ps); hold at BC -97.8 ps; setup TNS -303,827 ps. The read beat
  gate class is gone. The sixth run's tree stage also left one group of the
  top's registers at up to 1,320.9 ps at WC, not yet traced.
- The flow reads setup misses of up to -602 ps on scan inputs at the tree
  stage: its constraints give the scan ports both the shift mode's budgets
  and the functional mode's bound of 3,000 ps at once, since the
  placement's constraints, which the tree stage reads before its own,
  keep the bound. Sign-off times the ports under one mode at a time. The
  fifth run takes the bound off (``flow/copy_top/flow_constraints.tcl``):
  its repair starts from -284.6 ps on engine 1's read beat gate enable
  instead, and ends at -209.0 ps on engine 4's (against -517.3 ps on the
  scan inputs in the fourth run).
- A probe that read the tree stage's written constraints in a session of
  its own measured the third run's core registers 170 to 183 ps later than
  the flow's own figures at both corners. The probe estimated clock wires
  with the platform's default resistance, where the tree stage sets M5's
  (``flow/copy_top/pre_cts.tcl``), on which the clock nets route; the flow's
  figures stand. The same probe setting made the first run's tap-to-tap
  figure of 190 ps at FF, which led to the detours, and the count of hold
  misses above (17,039, where the stage's own repair found 12,965 on that
  tree): both overstate the wires' share.

Next
----

- The read stages' ready and the reset control's engine reset registers,
  which join engine pins and central reset logic across the spine
  (sixth run), and the write ports' paths through hold buffers.
- Hold between the partitions' outputs and the link stages: the balance is
  set at WC, where the partitions' registers meet the top's, and at BC the
  top's registers stand 17 to 86 ps after them.

Not run
-------

Detailed route, the final report and sign-off on any of these trees: the
top's timing at global route is not near closure, and the partition's
views change with its ECO (engine-eco-5). The hierarchy skew and clock slew
scripts on a routed layout. The long link nets are not held to M4 to M7.
