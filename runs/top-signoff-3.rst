Top sign-off 3: the routed top-route-5
======================================

The routed top of top-route-5 (six detailed route iterations, 488
violations, then the final report and GDS), with the partition's hand-off
(engine-eco-2) inside, judged by ``signoff run`` in the functional workload
and by the project's own checks. SPEF from the final report for both levels.

The command's run (``-j 6``) was given every check but these, which it did
not run: bench, coverage and mutants (the RTL and the bench are unchanged
since top-signoff-2, where they passed, and the landing checks run them on
every change), routing (over 80 minutes in top-signoff-2, and the router
reports its own 488 violations), DRC, and the project-level checks levels,
goals, faults and record, which cannot pass while the partition and the top
have open checks. The shift workload's configuration was not run in the
session.

Sign-off, functional workload
-----------------------------

.. code-block:: text

   PASS  lock, size, structure, equiv, design, crossings, gatesim, rtl, parasitics, corners,
         power, macros, exceptions, sdc
   FAIL  placement    4 of 5: the only miss is the open item's row, which no longer fails
                      (the taps at the cut row ends mend it): the row is removed
   FAIL  grid         6 of 7: 2 supply pins on no net, the tree builder's copy of the
                      management clock's mux (see below)
   OPEN  ir           0 of 1: the drop solver could not run, for the same two pins
                      (on the database with them tied, see below: VDD 1.944%, 13.6 mV at
                      u_engine_0; VSS 2.187%, 15.3 mV at u_engine_2; limit 1.8%)
   FAIL  constrained  18 of 19: in shift mode 28 register clock pins have no clock (the copy's)
   OPEN  slack        20 of 30: setup func SS -266.8 ps (u_engine_0/hdr_valid to its header stage's
                      entry gate enable, 406 endpoints); output setup -114.7 ps at SS (fab_wr_data,
                      750 endpoints); hold func SS -127.1 ps, FF -126.9 ps (engine 1's status to its
                      link stage); hold shift SS -250.7 ps (reg_wdata[31] to the register port)
   OPEN  clocks       7 of 13: port skew 98.3 ps at SS (engine_link[0]'s read valid), 94.3 ps at TT,
                      91.7 ps at FF, against 44.4 ps; shift port skew 283.8 ps against 250 ps;
                      clock slew 249.0 ps at TT against 60 ps (38 of 13,195 pins)
   OPEN  electrical   7 of 13: slew, 375 pins over 320 ps at SS, worst 557.0 ps on engine 1's link
                      stage; 81 at TT and 50 at FF
   OPEN  lvs          6 of 7: 56 shorts, in the descriptor dispatch's square; no n-well without a tap

Against top-signoff-2 (top-route-4): placement passes; the n-wells without a
tap are gone; LVS shorts fell from 136 to 56; port skew from 187.4 to
98.3 ps; clock slew from 289.6 to 249.0 ps; hold at SS from -170.0 to
-127.1 ps and at FF from -181.0 to -126.9 ps. Setup at SS is worse, -266.8
against -219.5 ps, on the same kind of path: a western engine's valid
crossing the die in one cycle to a stage's entry gate in the east column.

The grid's two pins: the tree builder copied the management clock's mux
before the repair after the tree, and the repair's hold on the clock cells
(``setDoNotTouch``, new in this run) took the copy too, so the final
report's ``global_connect`` passed over it (ODB-0383). The copy's supply pins
were then tied to VDD and VSS on the final database by hand, with the hold
released (a one-off; the flow now releases the hold after the repair, and
fixes the muxes in place before the tree so that no copy is made), and the
command was run again on grid and drop alone (``--only lock,grid,ir``, own
output folder): grid passes, 7 of 7, and the drop reads 1.944% on VDD at the
west north partition (235.0, 317.1 um) and 2.187% on VSS at the middle north
partition (449.7, 316.7 um), against 1.8%. The 57.4% on VDD at the spine's
northernmost row in top-signoff-2 is gone: the spine's M5 straps now reach
the row beside each partition. The worst drop is now inside the partitions,
whose grid the top feeds from its M7 to M9 straps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (command)
     - Result
   * - chain and phase-group map (``make copy_top-scan-chains``)
     - pass: 175 chains, 425 to 435 flops across both levels (2.4%), none
       ending on a synchronizer's first stage; map in
       ``runs/copy_top.chains.txt``
   * - scan shift through every chain, Icarus, both final netlists
       (``make copy_top-scan-shift``)
     - pass (compile 49 s, simulation 965 s on one core)
   * - flat timing (``make flat-timing``, own work folder)
     - fail: func SS setup -299.6 ps, hold -135.2 ps; func FF setup
       -10.3 ps, hold -131.2 ps; shift SS setup +2.8 ps, hold -252.4 ps;
       shift FF setup +392.6 ps, hold -163.9 ps
   * - skew (``make hierarchy-skew``)
     - fail: within a partition 44.7 ps (SS) and 44.2 ps (FF) against
       80 ps; across the hierarchy, core tree 171.2 ps at func SS (233.6 ps
       in top-signoff-2) and 144.8 ps at func FF; management tree 256.6 ps
       at func SS and 169.9 ps at func FF; shift SS 373.0 ps and shift FF
       255.4 ps, all against 100 ps
   * - idle power (``make idle-power``)
     - pass: 5.944 mW idle, 2.2% of the workload's lower bound of
       269.4 mW (0.3% of its estimate of 1,884.6 mW), limit 15%
   * - clock slew (``make clock-slew``)
     - passes only because the SDC sets no clock slew limit: the worst clock
       tree pin reads 95.8 to 101.3 ps in the partition and 261.0 to
       262.8 ps at the top

The worst flat setup paths start at engine 0's header valid and write valid
and end at its header and write stages' entry gate enables in the east
column (-299.6 to -251.9 ps), then engine 1's (-214.0 ps). The worst flat hold
paths run from engine 1's status outputs to its link stage's status data
(-127.8 ps). The management tree's spread comes from the copied mux: the
register port's write data registers under it arrive first and the others
under the original last.
