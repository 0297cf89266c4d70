Top sign-off 10: the layout of top-eco-3
========================================

top-eco-3's layout (the current RTL, 35 top chains, with the partition's
hand-off engine-eco-6 inside), judged by ``signoff run`` in both workloads,
and by the project's own checks:

- Functional run: every check but bench, coverage, mutants, frozen, faults,
  the project-level checks (levels, goals, record, rebuilt), drop, routing,
  LVS and DRC, ``-j 6`` on CPUs 0 to 5 (49 minutes).
- Drop (``lock,power,ir``) in a run of its own for each workload, ``-j 1``.
- DRC (``-j 4``), LVS (``-j 1``) and the routing check (``-j 2``), in runs of
  their own. The first LVS and routing runs, started beside the others, were
  killed by the kernel for memory (18.7 and 15.5 GB) and started again once
  the drop runs had ended.
- Own checks on CPU 14: ``copy_top-scan-chains``, ``copy_top-scan-shift``,
  ``clock-slew`` (top only), ``flat-timing`` and ``hierarchy-skew``.

Functional workload
-------------------

.. code-block:: text

   PASS  lock, size, design, structure, equiv, crossings, gatesim, rtl, grid, macros,
         placement, parasitics, corners, power, exceptions, constrained, sdc
   OPEN  electrical   9 of 13: slew 70 pins over 320 ps at SS (worst
                      u_descriptor_dispatch/u_queue/_2334_/B1 505.5 ps, then the ECO's
                      hold42591/A 498.9 ps), 2 at TT, none at FF; capacitance passes
   OPEN  slack        22 of 30: setup func SS -563.5 ps (the descriptor queue's entry 3
                      word 64 into the dispatch's desc_data[64], under the 888.8 ps
                      maximum delay between the clocks; 3,595 endpoints, -198.6 ns in
                      all), TT -80.5 ps (4 endpoints); hold func SS passes, TT -1.4 ps
                      (2 endpoints) and FF -20.4 ps (19, reg_wdata into the register
                      port's write data); shift setup SS -133.0 ps (engine 2's read
                      stage data into the partition, 53 endpoints); shift hold SS
                      -160.2 ps (u_engine_0/busy into the register port's busy_sync,
                      94 endpoints), TT -124.4 ps and FF -116.2 ps (engine 0's
                      sts_detail into its link stage's status data)
   OPEN  clocks       12 of 13: port skew on core_clk 52.7 ps at SS against 44.4 ps
                      (engine 1's read stage rd_error at 934.1 ps against a mean of
                      986.8 ps, 221 of 3,704 port registers over), 40.9 ps at TT and
                      34.4 ps at FF (pass); clock slew at the clock pins 35.6 ps at TT
                      against 60 ps (pass)
   N/A   antenna      the kit has no antenna rules

The run ends SIGNOFF PARTIAL (checks left out): 17 passed. Power in the
workload is 549.6 mW. Every worst setup path at func SS runs through the
descriptor queue, inside the box where the ECO's detailed route left its
markers (top-eco-3): the path above passes eight hold buffers, five of them
the ECO's, with 13 to 21 fF on most of their outputs. The worst path elsewhere in the
functional core clock group is not in the report, which lists one path a
group; flat timing's boundary figure below is the nearest.

Drop
----

.. code-block:: text

   functional   OPEN  ir  1 of 2: VDD 1.52% (10.6 mV, pass), VSS 1.86% (13.0 mV) at
                          u_engine_2, against 1.8%; each partition at its functional
                          75.99 mW
   shift        PASS  ir  2 of 2: VDD 0.53% (3.7 mV), VSS 0.64% (4.5 mV) at u_engine_3;
                          186.99 mW in the shift workload, the partitions at 26.25 mW

Own checks
----------

.. code-block:: text

   SCAN CHAINS PASS   179 chains, 15,067 top flops on them and 4 off by design, 430 to 435
                      flops (1.2%), no phase-group crossing, none ending on a synchronizer
   SCAN SHIFT PASS    870 shifts on 179 chains, 78,298 bits compared, 0 mismatches, 0
                      unknown (both final netlists; compile 49 s, simulation 1,248 s)
   clock slew PASS    every clock tree pin within the constraints' 72 ps: func and shift
                      58.5 ps at SS, 52.8 ps at TT, 52.1 ps at FF
   flat timing FAIL   func SS setup -563.5 ps (boundary -119.5 ps), hold +14.6 ps;
                      func FF setup +52.1 ps, hold -11.6 ps (boundary -0.5 ps);
                      shift SS setup -170.7 ps, hold -192.3 ps (boundary -165.6 ps);
                      shift FF setup +333.2 ps, hold -124.0 ps

The chain map written by the chain check is ``runs/copy_top.chains.txt``.

Hierarchy skew (own script, register clock arrivals across the top and the
six partitions):

.. code-block:: text

   func SS    core_clk 130.0 ps (top 934.1 to 1,064.0, partitions 1,003.5 to 1,049.6);
              mgmt_clk 265.1 ps (870.7 to 1,135.8, all in the top)
   func FF    core_clk 82.0 ps; mgmt_clk 178.8 ps
   shift SS   shift_clk_0 429.9 ps (top 1,118.4 to 1,383.5, engines 0 and 1 953.6 to
              1,033.3); shift_clk_1 106.1 ps; shift_clk_2 77.0 ps
   shift FF   shift_clk_0 242.9 ps; shift_clk_1 86.5 ps; shift_clk_2 67.3 ps
   within a partition 38.4 ps at SS, 39.7 ps at FF (limit 80 ps); limit across 100 ps

The management registers' spread at SS (265.1 ps) is wider than the tree
stage's 220 ps in the flow's view (top-route-12). The ECO took three buffers
out of the chain in front of the whole management tree, which moves every
management register alike and leaves the spread as it was. A probe at func
SS on the same flat design (the flat checks' loader, each management
register's late arrival grouped by its leaf buffer; a scratch script, not
kept) puts the register port's own gated registers earliest (929 to 956 ps)
and the descriptor queue's entries near 1,006 to 1,014 ps, and the latest
registers, the register port's write data at up to 1,136 ps, behind
``clkbuf_leaf_9_mgmt_clock_regs``. Their path passes six BUFx24 copies of the
tree stage's clock net pass in a row (``clock_net_copy_244`` and ``_247`` to
``_251``), each with a single load 2 to 3 fF away and about 23 ps of delay:
the pass put a buffer halfway along a single-load net whose slew stayed over
its target, again and again. So the pass that holds the clock nets' slew also
widens the tree it serves; it needs to stop adding a stage where one did not
help.

DRC, LVS and the routing check
------------------------------

.. code-block:: text

   FAIL  drc   3 of 16 items passed, 7,073 s (-j 4 on CPUs 6 to 9): 13 rules, 733 markers
               in the 684 windows drawn, all between x 411 and 418 um and y 149 and
               169 um, inside the box where the ECO's detailed route left its markers
               (M4.S.2 332, M5.S.2 88, M4.AUX.3 76, M4.S.1 74, V4.S 73, M6.S.2 36,
               V5.S 31, V6.S 8, V3.S.2 7, and 2 each of M5.AUX.3, M6.S.1, M7.S.2, V3.S.1)

LVS did not finish: the kernel stopped it for memory twice, at 18.7 GB beside
the other runs and at 29.4 GB with the drop and DRC runs beside it, and it was
not run alone afterwards. With 1,693 shorts in the
flow's own marker report it could not pass.

.. code-block:: text

   FAIL  routing  4 of 39 items passed, 6,268 s (-j 2 on CPUs 10 and 11, started again
                  once the first try had been stopped for memory): no open, every net
                  inside the die and on the allowed layers; 5,562 violations, 1,619 of
                  them shorts (the first desc_data[52] to u_descriptor_dispatch/head[117]
                  on M2), all between x 395 and 455 um and y 120 and 180 um but one, at
                  (465.8, 213.3) um
