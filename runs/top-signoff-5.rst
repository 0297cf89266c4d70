Top sign-off 5: the routed top-route-7
======================================

The routed top of top-route-7 (six detailed route iterations ending with no
violation, then the final report and GDS), with the partition's hand-off
engine-eco-3 inside, judged by ``signoff run`` in both workloads and by the
project's own checks. SPEF from the final report for both levels.

The functional run was started with every check but bench, coverage,
mutants, DRC and the project-level checks (levels, goals, faults, record),
routing included this time, ``-j 6`` on CPUs 0 to 5. It passed lock, size,
structure, design, equivalence and crossings, and then the routing check's
trace of every wire ran for 40 minutes while the other checks waited, so it
was stopped. A second functional run (``-j 8``, CPUs 0 to 7, its own output
folder) took the remaining checks without routing. DRC, in a run of its own
on two threads, had finished 78 of its 684 windows after 45 minutes, about
six hours in all, and was stopped too. So neither routing nor DRC has judged
this layout; the router reports no violation of its own.

Sign-off, functional workload
-----------------------------

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings (first run)
   PASS  gatesim, rtl, grid, power, placement, parasitics, corners, macros
         exceptions, constrained, sdc
   OPEN  slack        20 of 30: setup func SS -342.7 ps (u_engine_0/hdr_valid to engine 0's
                      east header stage, entry 1's gate enable; 1,028 endpoints), TT -82.7 ps;
                      output setup -105.5 ps at SS (fab_wr_data[1214] from engine 4's write
                      stage, 765 endpoints), -10.5 ps at TT; hold func SS -59.7 ps, TT -65.4 ps
                      (register port's status detail to its engine enable, a scan input),
                      FF -77.1 ps (reg_wdata[30] into the register port); hold shift SS
                      -219.1 ps, TT -181.7 ps, FF -158.2 ps (engine 2's read stage to the
                      register port's read data, a scan input)
   OPEN  electrical   1 of 13: slew 573 pins over 320 ps at SS, worst 733.6 ps at engine 5's
                      east header stage entry data, 129 at TT, 66 at FF; capacitance 5 pins
                      over 23.04 fF at every corner, all outputs of hold buffers (hold25913/Y
                      29.6 fF)
   OPEN  clocks       7 of 13: port skew 88.9 ps at SS (engine 0's write stage read select),
                      79.0 ps at TT, 68.6 ps at FF, against 44.4 ps; shift port skew 285.4 ps
                      against 250 ps (the register port's write data); clock slew 246.0 ps
                      at TT against 60 ps (engine 3's link stage status valid, 30 of 13,195
                      pins)
   FAIL  ir           2 of 3: the drop passes with each partition at 0 mW (below), so the
                      open item for the drop reads as stale
   LVS                not finished: the run was stopped (below)

The second run had not ended after 50 minutes, with LVS still running, and
was stopped so that this session's records could land; it has no verdict
line. Its power check counted each partition at 0 mW as well (see the drop,
below), so the top's workload power is not quoted here.

Against top-signoff-4 (top-route-6):

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-4
     - top-signoff-5
   * - setup, func SS
     - -248.4 ps (engine 0's reset), 369 endpoints
     - -342.7 ps (engine 0's header valid), 1,028 endpoints
   * - output setup, func SS
     - -91.6 ps
     - -105.5 ps
   * - hold, func SS / TT / FF
     - -162.9 / -156.3 / -149.4 ps
     - -59.7 / -65.4 / -77.1 ps
   * - hold, shift SS
     - -297.0 ps
     - -219.1 ps
   * - pins over the slew limit at SS
     - 325, worst 584.2 ps
     - 573, worst 733.6 ps
   * - pins over the capacitance limit
     - 0
     - 5, hold buffer outputs
   * - router violations
     - 19
     - 0
   * - port skew, func SS; shift SS
     - 76.0 ps; 278.3 ps
     - 88.9 ps; 285.4 ps
   * - clock slew at TT
     - 234.8 ps, 19 pins over
     - 246.0 ps, 30 pins over
   * - static drop VDD / VSS, each partition at 76.5 mW
     - 4.66% / 4.19%
     - 1.84% / 2.36% (the command's script by hand, below)

Hold gained most, from the hold buffer cells in the tree stage's repair.
Setup lost 94 ps on the same western links as before: engine 0's header
valid leaves the partition at 1,120 ps and crosses the die through six
wire buffers to the east column's header stage, whose entry gate is clocked
at 1,581 ps. The tree's later mean and the partitions' clock pins 42 ps
apart (design review row 54) add to a path that already missed by over
200 ps. The hold buffer cells also drive five nets beyond their capacitance
limit and add to the slew misses; the ECO stage, which bars them, is the
place to mend those.

The drop
--------

The second run's drop check counted each partition at 0 mW: its note reads
that the power of ``copy_engine`` is only what Liberty and ``power.macro_mw``
state, where top-signoff-4's read that each copy counts with the 76.52 mW of
its own run. The partition's GDS had been written again this session
(engine-eco-4), and no partition run has judged that file, which is the
likely cause. Its figures are therefore no measure of this grid, and its
verdict on the drop is not taken. The command's own drop script, as that run
wrote it, was then run by hand with each partition at 76.52 mW
(engine-eco-3's functional run) and everything else unchanged:

.. list-table::
   :header-rows: 1

   * - Net
     - top-signoff-4 (command)
     - top-signoff-5 (command's script by hand)
   * - VDD
     - 4.66% (u_engine_2)
     - 1.84%, 12.9 mV at u_engine_3
   * - VSS
     - 4.19% (u_engine_3)
     - 2.36%, 16.5 mV at u_engine_3

against 1.8%. These match the floorplan's 1.84% and 2.35% (top-route-7). The
middle partitions are the worst, and VSS is worse than VDD; the next levers
are the partitions' own M6 pins, which carry the current east to west over a
partition, and the bump array's alignment to the partitions.

Shift workload
--------------

.. code-block:: text

   PASS  lock, power (186.5 mW), ir (0.82%, limit 1.8%)

The drop in the shift workload halves against top-signoff-4's 1.62% with
the new grid.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (command)
     - Result
   * - chain and phase-group map (``make copy_top-scan-chains``)
     - pass: 175 chains, 425 to 435 flops across both levels (2.4%); the
       maps in ``runs/`` are unchanged
   * - scan shift through every chain, Icarus, both final netlists
       (``make copy_top-scan-shift``)
     - pass: 870 shifts on 175 chains, 76,720 bits compared, no mismatch
       (compile 45 s, simulation 1,173 s on one core)
   * - flat timing (``make flat-timing``, own work folder)
     - fail: func SS setup -375.5 ps (engine 0's header valid to its east
       header stage), hold -62.2 ps; func FF setup +40.7 ps, hold -95.3 ps;
       shift SS setup +54.3 ps, hold -230.0 ps; shift FF setup +424.6 ps,
       hold -158.2 ps
   * - skew (``make hierarchy-skew``)
     - fail: within a partition 45.3 ps at SS and 49.4 ps at FF against
       80 ps; across the hierarchy 196.7 ps at func SS (the top's own core
       registers 762.0 to 958.7 ps), 126.4 ps at func FF, 377.8 ps at shift
       SS and 239.7 ps at shift FF, against 100 ps (166.6, 146.2, 333.4 and
       237.6 ps in top-signoff-4)
   * - clock slew (``make clock-slew``), every clock tree pin
     - passes only because the SDC sets no clock slew limit: up to 116.9 ps
       in the partition, 244.8 to 250.1 ps at the top
   * - idle power (``make idle-power``)
     - pass: 6.101 mW idle, 2.3% of the workload's lower bound of
       270.5 mW, limit 15%
