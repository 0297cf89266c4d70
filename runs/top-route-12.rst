Top route 12: 35 top chains and the clock ports under the slew pass
===================================================================

The top on the RTL of bench-7 with 35 chains of its own (179 scan ports),
from synthesis to the final report, around the partition's hand-off
engine-eco-6 (its views and GDS). ``make -f flow/copy_top.mk
copy_top-final COPY_TOP_CPUS=0-7 COPY_TOP_THREADS=8`` in ``build/copy_top``.
Changes against top-route-11:

- ``TOP_SCAN_CHAINS`` is 35 (commit "Top: 35 chains of its own").
- The tree stage's clock net slew pass gives an input clock port over its
  target a BUFx24 at its pin, runs again once the balancing is done, and
  reads the clock wires at the platform's clock wire resistance instead of
  M5's (commit "Top tree stage: the clock net slew pass reads clock wires at
  the platform's clock wire resistance"), and a weaker buffer whose single
  load is over the target takes a BUFx24 before any buffer goes in after it
  (commit "Clock net slew pass: on the top, a weaker buffer ...").

The tree stage was started four times. The first, with M5's resistance in
the pass, was stopped in its leaf rounds once the routed top-route-11 had
shown the management tree's nets at 2.3 to 2.6 times their estimate. The
second ran to its hold repair: its pass after the balancing put ten BUFx24
one after another behind each of two BUFx4 delay buffers, each halfway to the
last (``clock_net_copy_300`` to ``_319``), since the delay buffer's own edge
kept its net over the target, and left the management registers at 1,023 to
1,269 ps at WC (top-route-11: 895.3 to 933.8 ps). The third was stopped a few
minutes in, since it had read an intermediate version of that fix. The
figures below are of the fourth.

Placement
---------

.. code-block:: text

   Scan stitch: 15067 flops in 35 chains of 430 to 431, 35 ties removed

Setup before the placement's repair read -177.8 ps at the flow's estimate
(top-route-11: -111.1 ps), and +0.3 ps after it (top-route-11: -27.7 ps).

Tree stage
----------

37 min 16 s (the fourth start). The partitions' clock pins stand at 590.7 to
605.8 ps at WC after the pin chains. Balanced against the partition's own
latency:

.. code-block:: text

   Clock tree: core_clk registers 1018.7 to 1100.6 ps, mean 1050.5 ps; partitions' registers 1071.5 to 1086.2 ps (WC)
   Clock tree: mgmt_clk registers 1001.7 to 1222.0 ps, mean 1061.3 ps; partitions' registers 1071.5 to 1086.2 ps (WC)
   Clock tree: core_clk registers 658.5 to 708.4 ps, mean 676.2 ps; partitions' registers 662.2 to 669.0 ps (BC)
   Clock tree: mgmt_clk registers 574.2 to 723.1 ps, mean 609.2 ps; partitions' registers 662.2 to 669.0 ps (BC)
   Clock tree: 1347 delay buffers

Against top-route-11 the top's core registers span 81.9 ps at WC instead of
153.6 ps, but the management registers span 220.3 ps instead of 38.5 ps;
the cause of the late management registers was not read in this session.

The clock net slew pass before the balancing ran its ten rounds and left
eight nets over 55 ps; after the balancing it closed in four rounds with
seven left, all of them the outputs of the clock muxes (``AO22x2``: the
management mux at 350.2 ps with four loads, the partitions' muxes at 100.1
to 156.8 ps with one). Their slew in the pass's estimate comes through the
muxes' select and shift clock inputs, whose nets the design repair buffers
only after the tree stage; on top-route-11's routed layout no mux output
load was among the 40 worst clock tree pins (51.5 ps and up), which is why
the pass leaves them.

The stage's setup repair ended at -92.6 ps on engine 1's write stage load
select (2,198 endpoints; top-route-11: -66.7 ps), and its hold repair at
-158.7 ps on the register port's write data, behind ``reg_wdata``, after 131
hold buffers with 11,741 endpoints under the 6 ps margin at the start
(top-route-11: -80.3 ps after 18 buffers, 12,631 endpoints). Hold is left to
the ECO, as on every top since top-route-7.

Global route
------------

38 min 14 s with the resistance-aware layer assignment. No overflow (M2
32.3%, M5 6.1%, M6 22.0%, M7 6.5%; top-route-11: 261 overflows, all on one
net). A probe on the global route's parasitics, both corners loaded, clock
wires on M5 as at the tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12
     - top-route-11 (second route)
   * - Setup WC (TNS)
     - -108.0 ps (-84.3 ns)
     - -162.4 ps (-148.5 ns)
   * - Hold WC / BC
     - -157.8 / -133.9 ps
     - -122.1 / -81.9 ps

The worst setup paths end in engine 1's write stage entries (-108.0 ps) and
engine 0's header stage entries (-104.3 ps). With no overflow, the detailed
route was started; the ECO repairs slew and hold, not setup.

Detailed route
--------------

Six iterations, 2 hours 7 minutes 34 seconds on eight threads, 37.2 GB at
the peak (top-route-11: 2 hours 21 minutes 56 seconds, 37.9 GB).

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 26,826
     - 5,374
     - 4,128
     - 294
     - 65
     - 2

The two markers left (``5_route_drc.rpt``) stand side by side in the
descriptor queue at (414 to 417, 152 to 153) um: an M2 short between two of
the queue's signal nets (``u_descriptor_dispatch/u_queue/_1175_`` and
``_1177_``) and an M3 spacing between VSS and a leaf net of the dispatch's
data clock. The short makes this layout no hand-off; the ECO stage routes
every net again from its guides.

Clock slew on the routed layout
-------------------------------

``make -f flow/checks_own.mk clock-slew CHECKS_SLEW_LEVELS=copy_top`` on this
layout's route stage results (``CHECKS_TOP_RESULTS``), one mode and corner a
call, six side by side; 22,877 clock tree pins in ``func``, 22,699 in
``shift``. Against the constraints' 72 ps clock path limit:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - 89.1 ps, 7 pins over (fail)
     - 72.6 ps, 1 pin over (fail)
     - 71.7 ps (pass)
   * - shift
     - 89.1 ps, 7 pins over (fail)
     - 72.6 ps, 1 pin over (fail)
     - 71.7 ps (pass)

top-route-11 read 255.4 ps at SS with 18 pins over. The worst register or
macro clock pin is 54.3 ps at ``u_engine_4/clk``.

.. code-block:: text

   89.1 ps  clock_net_copy_299/A (BUFx4_ASAP7_75t_R)
   88.4 ps  clock_net_copy_295/A (BUFx24_ASAP7_75t_L)
   87.3 ps  clock_net_copy_298/A (BUFx4_ASAP7_75t_R)
   85.2 ps  clock_delay_buffer_134226434/A (BUFx4_ASAP7_75t_R)
   85.0 ps  clock_delay_buffer_134126433/Y (BUFx4_ASAP7_75t_R)
   75.8 ps  clock_net_copy_244/A (BUFx24_ASAP7_75t_L)
   74.6 ps  clock_net_copy_223/A (BUFx24_ASAP7_75t_L)

Five of the seven stand on one delay chain of the balancing: its BUFx4
``clock_delay_buffer_134126433`` drove several loads, so the pass split it
into copies of itself (``clock_net_copy_298`` and ``_299`` are BUFx4 too),
each on the net of the BUFx4 in front of it, which then drives the original
and its copies. The pass sizes a weak buffer up only where it has a single
load; a weak buffer with several loads is split instead, and the split loads
the weak buffer in front of it. The last two are BUFx24 copies at 74.6 and
75.8 ps. The ports, the management tree and the single-load delay buffers
that failed on top-route-11 are within the limit here.

Scan chains
-----------

``make -f flow/checks_scan.mk copy_top-scan-chains`` on this layout's final
database: every check passes. 179 chains traced from ``scan_in`` to
``scan_out``, 15,067 top flops on them and 4 off by design, no flop with its
SE pin off ``scan_en``, no crossing between phase groups and no lockup latch,
no chain ending on a synchronizer's first stage; 430 to 435 flops across
both levels, the longest 1.2% over the shortest (top-route-11: 434 to 487,
12.2%). The map it writes is not committed, since the top's hand-off is
still top-eco-2.

Layout picture: ``runs/copy_top_routed_12.png``, drawn from the final GDS
by ``scripts/gds_image.py`` (M1 to M7; the grid's M8 and M9 and the bump
landings hidden), reduced to 128 colours.

Scan shift: ``make -f flow/checks_scan.mk copy_top-scan-shift`` on this
layout's final netlist with the partition's hand-off netlist: 870 shifts on
179 chains, 78,298 bits compared, no mismatch and no unknown.

Sign-off, in part
-----------------

``signoff run signoff/copy_top.toml -D top_layout=base`` with the functional
groups but IR, DRC, routing and LVS (``-j 6``), and LVS alone, started once
the final report was written. At landing the functional run had reached its
slack group and LVS had not finished; DRC, the routing check, IR and the
shift workload were not run on this layout.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, structure, equiv, placement, gatesim, rtl, grid,
       crossings, macros, corners
     - pass
   * - slack
     - func SS setup -109.4 ps (engine 0's write data into its write stage's
       entry, 1,924 endpoints; top-route-11 -132.8 ps); func hold -134.0 ps
       at SS, -130.4 ps at TT, -125.3 ps at FF (``reg_wdata`` into the
       register port); shift SS setup -118.6 ps; shift hold -298.1 ps at SS,
       -184.2 ps at TT, -122.1 ps at FF (engine 0's busy into the register
       port's synchronizer, behind the late management registers)
   * - electrical
     - slew 403 pins over 320 ps at SS, worst 498.9 ps (engine 1's link
       stage); 22 at TT and 9 at FF

Hold is left to the ECO, which has repaired it on every top since
top-route-7; setup is not repaired by the ECO, and stays open.
