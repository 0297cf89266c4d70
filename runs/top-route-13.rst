Top route 13: the current flow from synthesis, chains by clock tree
===================================================================

The top on the RTL of bench-7, around the partition's hand-off laid out
again on this machine (engine-route-5, the same as engine-eco-6), from
synthesis on: ``make -f flow/copy_top.mk copy_top-grt COPY_TOP_CPUS=0-11
COPY_TOP_THREADS=12`` in ``build/copy_top``, started at 04:05. Changes
against top-route-12, whose databases went with the old machine:

- Shift mode's paths to scan flops' D pins and to the partitions'
  functional inputs are dropped before the tree stage's repair, as the
  shift constraints drop them (NO CAPTURE AT D), in place of the drop of the
  paths from the partitions to the shift clocks.
- Each top chain runs each clock tree's flops of its strip in a loop of
  their own (``SCAN_CHAINS_BY_TREE``, top-stitch-trial-1).
- The tree stage's clock net pass takes a halfway buffer out again when its
  load's slew stays within 10% of where it was (``keep_helpful``).

Placement
---------

.. code-block:: text

   Scan stitch: clock tree u_clock_control/u_core_mux/u_cell, 13545 flops
   Scan stitch: clock tree u_clock_control/u_mgmt_mux/u_cell, 1522 flops
   Scan stitch: 8 hops from one clock tree to another
   Scan stitch: 15067 flops in 35 chains of 430 to 431, 35 ties removed

The placement's setup repair found 503 failing endpoints and ended at
+0.3 ps at the flow's estimate (top-route-12: +0.3 ps).

The sign-off command's early run on the placed database (``signoff run
signoff/copy_top.toml --early .../3_place.odb --out
build/signoff/top13_early -j 2``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
           note: not proved here, and so in need of the project's proof or assertion: the
           multicycle paths, or false paths inside one clock, at constraints/copy_top.shift.sdc:52,
           constraints/copy_top.shift.sdc:66
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   figures: timed_endpoints=53149 exceptions=16 excepted_endpoints=19899

The two exceptions it names are those of NO CAPTURE AT D; their proof is the
scan chain check's SE result (every scan flop's SE from ``scan_en``) and
``make shift-capture`` (engine-route-5).

Tree stage
----------

31 min 10 s. The clock net pass before the balancing ran seven rounds and
took one halfway buffer out again (``clock_net_copy_224``'s net left at
76.6 ps with one load); after the balancing it closed in four rounds with
seven nets over 55 ps, all of them the clock muxes' outputs (100.1 to
156.7 ps, and the management mux at 117.0 ps), as on top-route-12. Balanced
against the partition's own latency:

.. code-block:: text

   Clock tree: core_clk registers 996.7 to 1069.2 ps, mean 1027.8 ps; partitions' registers 1039.8 to 1054.9 ps (WC)
   Clock tree: mgmt_clk registers 970.9 to 1068.2 ps, mean 1032.6 ps; partitions' registers 1039.8 to 1054.9 ps (WC)
   Clock tree: core_clk registers 648.5 to 683.6 ps, mean 664.4 ps; partitions' registers 645.7 to 652.5 ps (BC)
   Clock tree: mgmt_clk registers 558.3 to 630.7 ps, mean 594.1 ps; partitions' registers 645.7 to 652.5 ps (BC)
   Clock tree: 1310 delay buffers

The management registers span 97.3 ps at WC (top-route-12: 220.3 ps) and
the core registers 72.5 ps (81.9 ps). The stage's setup repair ended at
-107.0 ps on engine 1's write stage load select (2,035 endpoints;
top-route-12: -92.6 ps), and its hold repair at -59.1 ps on engine 0's write
stage count after 79 hold buffers, with 11,296 endpoints under the 6 ps
margin at the start (top-route-12: -158.7 ps after 131, 11,741). Hold is
left to the ECO.

Picture of the tree stage's database: ``runs/copy_top_route_13_tree.png``
(cells and partitions, no wires; ``flow/copy_top/placed_image.tcl``,
reduced to 128 colours).

Global route
------------

37 min 58 s with the resistance-aware layer assignment, 5.9 GB at the peak.
No overflow (M2 32.6%, M3 15.3%, M4 16.5%, M5 6.2%, M6 21.5%, M7 6.0%;
3,163,605 um of wire; top-route-12: no overflow, M2 32.3%, M6 22.0%). No
timing probe was run on the global route's parasitics; the last figure of
the stage is the tree stage's -107.0 ps above.

Detailed route
--------------

Started at 05:36 on fourteen threads (CPUs 0 to 13), ``make -f
flow/copy_top.mk copy_top-route COPY_TOP_CPUS=0-13 COPY_TOP_THREADS=14``.
The session ended during the detailed route, and the machine with its
databases and logs was replaced, so the run has no detailed route figure,
database, ECO, GDS or sign-off.
