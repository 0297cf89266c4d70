Top route 11: the current RTL on the partition's hand-off views
================================================================

The top on the RTL of bench-7, from synthesis to the final report, around
the partition's hand-off engine-eco-6 (its views, one corner a session, and
its GDS). ``make -f flow/copy_top.mk copy_top-place``, then
``copy_top-grt`` and ``copy_top-route`` and ``copy_top-final``, eight threads
on CPUs 0 to 7, in ``build/copy_top``. Two changes against top-route-10's
flow (commit "Top flow: the core reset synchronizer at the die's centre"):

- The core reset synchronizer's cells move to the die's centre once global
  placement is done (``flow/copy_top/control_pins.tcl``). Global placement
  had put its output flop on the north edge at (553, 371) um on top-route-10,
  919 um of wire from engine 5's read ready register.
- Global routing assigns layers resistance-aware (``ENABLE_RESISTANCE_AWARE``
  in ``flow/copy_top.mk``), added after this run's first global route.

Placement
---------

Setup before the placement's repair read -111.1 ps at the flow's estimate
(top-route-10: -229.4 ps), and -27.7 ps after it (top-route-10: +1.2 ps).
Synthesis to detail placement took about 20 minutes.

Tree stage
----------

29 min 29 s. Balanced against the committed 299 ps (WC) and 184 ps (BC) of
the partition's own latency:

.. code-block:: text

   Clock tree: core_clk registers 1007.6 to 1161.2 ps, mean 1028.4 ps; partitions' registers 1018.9 to 1031.1 ps (WC)
   Clock tree: mgmt_clk registers 895.3 to 933.8 ps, mean 906.2 ps (WC)
   Clock tree: core_clk registers 659.6 to 766.4 ps, mean 675.5 ps; partitions' registers 642.7 to 649.4 ps (BC)
   Clock tree: 1753 delay buffers

The stage's setup repair (a fifth of 1,568 failing endpoints) ended at
-66.7 ps on engine 4's write data output register, and its hold repair at
-80.3 ps on engine 0's write stage credit register, whose input is the
port's take (``fab_wr_valid & fab_wr_ready``), with 12,631 endpoints under
the 6 ps margin at the start.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Route
     - Time
     - Overflow
     - M6 / M7 use
     - Setup WC (TNS)
     - Hold WC / BC
   * - first, stock layer assignment
     - 15 min 17 s
     - 309 (M5 180, M6 129)
     - 11.4% / 0.9%
     - -242.7 ps (-202.5 ns)
     - -142.5 / -123.5 ps
   * - second, resistance-aware
     - 22 min 47 s
     - 261 (M5 181, M6 80)
     - 13.5% / 3.8%
     - -162.4 ps (-148.5 ns)
     - -122.1 / -81.9 ps

Timing is a probe on each global route's parasitics, both corners loaded,
clock wires on M5 as at the tree stage. On the first route the long links
across the spine ran on M2 and M3 (46 and 36 ohm/um): engine 0's write data
took seven wire buffers of 100 to 150 ps each from its pins to its east
stage (-240.8 ps), and engine 5's read ready register still missed by
242.7 ps. On the second the worst paths are engine 1's write data into its
east stage's entries (-162.4 ps), the read data into engine 4 (-141.2 ps)
and engine 5's busy into the register port's synchronizer (-81.8 ps against
its 888.8 ps bound).

Every overflow of both routes stands on one net: the register port's
``write`` register output, which also ends one of the top's scan chains. The
register stands on the north edge at the channel between engines 0 and 2
(338.5, 371.0 um), one load in the spine at (260.0, 265.7) um and one on the
north edge at (130.9, 372.3) um toward the chain's output pin; the route
drops from the north edge to the spine over engine 0, where the top has no
M5 or M6. The detailed route was started on it, since the overflow is on a
single net.

Detailed route
--------------

Six iterations, 2 hours 21 minutes 56 seconds on eight threads, 37.9 GB at
the peak (top-route-7: 2 hours 33 minutes on six threads, 37.3 GB).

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
     - 21,675
     - 2,988
     - 1,966
     - 91
     - 15
     - 14

Of the 14 markers left (``5_route_drc.rpt``), three stand on the
overflowed net of the global route at x = 271.8 um over engine 0: a short on
M6 with the partition's obstruction and with VDD, a V6 cut spacing, and an M7
spacing to VSS along the drop from the north edge. The others are five metal
spacings and end-of-line keep-outs beside a read stage register, the
partition's edge and the grid, and four markers to recheck. The short makes
this layout no hand-off: the ECO stage routes every net again from its guides
and must take that net off the partition first.

Final report
------------

``copy_top-final`` wrote the route stage's final database, GDS and
extraction (``top_layout = base`` in the sign-off configuration). The flow's
own IR report reads a drop of 2.44% (its own power estimate, not the
sign-off figure).

Clock slew on the routed layout
-------------------------------

``make -f flow/checks_own.mk clock-slew CHECKS_SLEW_LEVELS=copy_top`` with
this layout's results; 23,503 clock tree pins. Every corner and mode fails
against the constraints' 72 ps clock path limit:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - 255.4 ps (18 pins over)
     - 225.8 ps (17)
     - 214.6 ps (15)
   * - shift
     - 134.1 ps (15)
     - 125.8 ps (14)
     - 125.1 ps (12)

.. code-block:: text

   255.4 ps  clock_net_copy_73/A (BUFx24_ASAP7_75t_L)
   252.9 ps  u_clock_control/u_mgmt_mux/wire25174/A (BUFx12f_ASAP7_75t_SL)
   229.6 ps  clock_trunk_0/A (BUFx24_ASAP7_75t_L)
   134.1 ps  clock_net_copy_79/A (BUFx24_ASAP7_75t_L)
   128.8 ps  clkbuf_leaf_10_mgmt_clock_regs/A (BUFx24_ASAP7_75t_L)
   128.6 ps  clock_net_copy_69/A (BUFx24_ASAP7_75t_L)
   worst at a register or macro clock pin: 55.4 ps at u_engine_4/clk

A probe on the routed database and one on the tree stage's database with
the placement estimate (both under ``/var/cache``, outside the repository)
gave the causes:

- ``clock_trunk_0`` and its copy ``clock_net_copy_73`` are driven straight
  from the ``core_clk`` port, which the constraints drive through a BUFx4,
  over about 200 um; the management clock's first buffer ``wire25174``
  likewise from ``mgmt_clk``. The clock net slew pass skipped nets without
  a driving cell: the estimate already read 307.2, 355.6 and 263.3 ps there.
- ``clock_net_copy_79``, ``_69`` and ``_0`` are three BUFx24 copies up to
  90 um apart behind ``clock_delay_buffer_174926931``, a BUFx4 of a delay
  chain that the balancing put in after the pass (estimate 152.2, 144.9 and
  120.6 ps).
- ``clkbuf_leaf_10_mgmt_clock_regs`` is 105 um from its driver; the
  estimate read 75.9 ps once the tree stage was done, over the pass's 55 ps.

The pass now buffers an input clock port at its pin and runs again after
the balancing. Run on this layout's tree stage database it closed in four
rounds with no net over 55 ps in the estimate (trunk input 27.7 ps,
management mux buffer 44.3 ps, the leaf buffer 29.9 ps).

Sign-off
--------

``signoff run signoff/copy_top.toml -D top_layout=base`` in parts, each with
its own ``--out``; the DRC and routing runs were stopped by the end of the
session before they finished, and are not run on this layout.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, size, structure, equiv, crossings, grid, placement,
       macros, rtl, gatesim, power, parasitics, corners, exceptions,
       constrained, sdc
     - pass (17 groups, ``top11_func``); 248.73 mW in ``func``
   * - ir
     - 1.30% (9.1 mV), under the 1.8% limit, but with each partition at the
       26.25 mW of its shift run: the command took that run for the
       functional workload, so the figure is not the functional drop. Run
       again with the configuration naming the partition's functional run
       (``top11_ir``, 75.99 mW each, 547.2 mW in all): VDD 1.52% (10.6 mV),
       VSS 1.86% (13.0 mV), both at ``u_engine_2``, against 1.8%.
   * - slack
     - func SS setup -132.8 ps (engine 4's read stage ``rd_data[20]`` into
       the partition, 1,875 endpoints); func hold -118.3 ps at SS,
       -95.2 ps at TT, -106.3 ps at FF (``reg_wdata`` into the register
       port's write data); shift SS setup -159.3 ps (engine 2's read valid),
       shift hold -165.1 ps at SS (a read stage's data into the register
       port's scan input), -130.1 ps at TT, -115.5 ps at FF
   * - clocks
     - port skew 125.1 ps at SS, 98.7 ps at TT, 84.9 ps at FF against
       44.4 ps (engine 4's read stage ``fab_rd_ready`` register)
   * - electrical
     - slew 481 pins over 320 ps at SS, worst 605.3 ps (engine 0's link
       stage); 47 at TT, 18 at FF
   * - lvs
     - fail: one short, VDD to ``net26938`` (``top11_lvs``), the net of the
       global route's overflow
   * - shift workload (``copy_top_shift.toml``: lock, power, ir)
     - pass: 188.26 mW, drop 0.65% (4.6 mV), each partition at 26.54 mW
       (the configuration's figure then)

Own checks on the same layout:

- Flat timing (``make flat-timing``): func SS setup -175.7 ps, hold
  -81.8 ps; func FF setup +103.4 ps, hold -85.8 ps; shift SS setup
  -178.2 ps, hold -236.5 ps; shift FF setup +330.9 ps, hold -158.4 ps.
  Hierarchy skew was not run (the make stopped at the first failure).
- Scan chains (``make copy_top-scan-chains``): 175 chains traced, 15,067
  top flops on them and 4 off by design, no crossing, no chain ending on a
  synchronizer; length fails at 487 flops (limit 450) and balance at 434 to
  487 (12.2%, limit 10%): the output registers at the fabric pins brought
  the top's flops from 13,191 to 15,067 on the same 31 chains. The scan
  shift was not run (the make stopped at the chain check).

What followed
-------------

This layout is not carried to an ECO: its chains cannot meet the length
limit without more top chains, which changes the ports and needs a new
synthesis. The top now has 35 chains of its own (179 scan ports), and the
clock net slew pass covers the clock ports, runs after the balancing too, and
reads the clock wires at the platform's clock wire resistance, 2.7 times
M5's (the management tree's nets read 2.3 to 2.6 times their estimate here,
``clkbuf_1_1_0_mgmt_clock_regs/A`` 41.9 ps at the tree stage and 110.2 ps
routed). With it, on this layout's tree stage database, the pass closes in
five rounds with no net over 55 ps. top-route-12 lays these out.
