Top sign-off 7: the ECO's layout (top-eco-1)
=============================================

The top's new hand-off, top-eco-1's layout, with the partition's hand-off
engine-eco-3 inside, judged by ``signoff run`` in both workloads.

- Functional run: every check but bench, coverage, mutants, frozen, faults,
  the project-level checks (levels, goals, record), routing, LVS and DRC,
  ``-j 6`` on CPUs 0 to 5.
- DRC in a run of its own, ``-j 8`` on CPUs 6 to 13: it passes (below).
- Shift workload: lock, power and drop, ``-j 1`` on CPU 14.

The first start of these three runs stopped within ten minutes with the
machine's disk full (``No space left on device``): old sign-off folders and
DRC windows had filled it. They were removed, and the runs started again.
Routing and LVS were left out of these runs because their trace of every
wire takes about 23 GB and, for routing, about three hours on two threads
(top-signoff-6); LVS was run afterwards (below), routing was not.

Functional workload
-------------------

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings, placement, gatesim, rtl, grid,
         parasitics, corners, macros, power
   OPEN  electrical   7 of 13: slew 99 pins over 320 ps at SS (worst wire12062/A 469.8 ps,
                      then the scan enable of engine 0's east header stage at 420.5 ps), 37 at
                      TT, 35 at FF; capacitance passes at every corner
   OPEN  slack        21 of 30: setup func SS -351.4 ps (u_engine_0/hdr_valid to engine 0's
                      east header stage, entry 1's gate enable; 984 endpoints, -32.57 ns in
                      all), TT -91.6 ps; output setup SS -90.0 ps (fab_wr_data[1214] from
                      engine 4's write stage, 617 endpoints); hold func SS -2.0 ps (2
                      endpoints, a link stage's scan input), TT -19.4 ps (7), FF -34.2 ps (58,
                      fab_rd_data[162] into engine 0's read stage); hold shift SS -199.7 ps
                      (scan_in[102] into engine 4's scan input, 78 endpoints), TT -139.6 ps,
                      FF -117.0 ps
   OPEN  clocks       8 of 13: port skew 93.4 ps at SS (engine 4's read stage ready at
                      926.1 ps against a mean of 832.8 ps, 751 of 8,949 port registers over),
                      68.8 ps at TT, 62.4 ps at FF, against 44.4 ps; clock slew 63.9 ps at TT
                      against 60 ps, 1 of 13,195 pins (the reset control's engine 1 reset
                      flop); the shift-mode port skew passes
   OPEN  ir           0 of 2: VDD 1.85% (12.9 mV), VSS 2.36% (16.5 mV), both at u_engine_3,
                      limit 1.8%, with each partition at its own run's 76.52 mW
   PASS  exceptions, constrained, sdc

The run ends SIGNOFF PARTIAL (checks left out): 17 passed, and every item
that failed is on the open list. Power in the workload is 536.56 mW (536.9 mW
on top-route-6, top-signoff-4). The command's own drop equals the figure that
its script gave by hand on top-route-7 (top-signoff-5), now with the
partitions counted by the command itself.

Against top-signoff-5 (top-route-7, the same placement and tree before the
ECO):

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-5
     - top-signoff-7
   * - setup, func SS
     - -342.7 ps, 1,028 endpoints
     - -351.4 ps, 984 endpoints
   * - output setup, func SS
     - -105.5 ps, 765 endpoints
     - -90.0 ps, 617 endpoints
   * - hold, func SS / TT / FF
     - -59.7 / -65.4 / -77.1 ps
     - -2.0 / -19.4 / -34.2 ps
   * - hold, shift SS (endpoints)
     - -219.1 ps (492)
     - -199.7 ps (78), on another path (design review row 56)
   * - pins over the slew limit, SS / TT / FF
     - 573 / 129 / 66
     - 99 / 37 / 35
   * - pins over the capacitance limit
     - 5
     - 0
   * - clock slew at TT
     - 246.0 ps, 30 pins over
     - 63.9 ps, 1 pin over
   * - shift-mode port skew
     - 285.4 ps against 250 ps
     - passes
   * - port skew, func SS
     - 88.9 ps
     - 93.4 ps

The ECO mended most of hold, slew, capacitance and clock slew, and the
management tree's trim mended the shift-mode port skew. The setup miss on
the western links stays, 8.7 ps worse; it needs the relay register (design
review row 48). The hold left at FF is on engine 0's read stage inputs from
the fabric ports, where the ECO's repair stopped (top-eco-1). The shift-mode
hold left is on the top's scan inputs into the partitions, which the flow
does not time for hold (row 56).

Shift workload
--------------

.. code-block:: text

   PASS  lock, power (186.72 mW), ir (0.64% on VDD, 0.82% on VSS, limit 1.8%)

The run ends SIGNOFF PARTIAL (checks left out), with nothing open.

DRC
---

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3,693 s
                      note: the deck ran on 684 of the die's 3420 windows; --seed draws others
                      note: 1000225 markers lie in 17 rules that stock blocks break too, and
                      are not judged

LVS
---

After the other runs, ``--only lvs -j 1`` in its own output folder, with
only CI and the own checks beside it:

.. code-block:: text

   PASS  lvs          7 of 8 items passed, 782 s; the one failure is the open item, which
                      said that LVS had not been run on this layout
                      note: asap7 has no LVS deck: the GDS's metal and vias were traced to
                      the cells' pins, and no device was extracted
                      note: traced to their pins, and not checked inside: copy_engine

The four shorts that top-signoff-4 found on top-route-6 are gone.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (command)
     - Result
   * - chain and phase-group map (``make copy_top-scan-chains``)
     - pass: 175 chains, 425 to 435 flops across both levels (2.4%); the map
       in ``runs/`` changes only in the database it names
   * - scan shift through every chain, Icarus, both final netlists
       (``make copy_top-scan-shift``)
     - pass: 870 shifts on 175 chains, 76,720 bits compared, no mismatch
       (compile 106 s, simulation 2,254 s on one core shared with the shift
       workload's run)

   * - flat timing (``make flat-timing``, own work folder, CPUs 0 to 3)
     - fail: func SS setup -384.0 ps, hold -5.8 ps; func FF setup +56.9 ps,
       hold -38.2 ps; shift SS setup +26.7 ps, hold -24.0 ps; shift FF
       setup +402.8 ps, hold -40.8 ps (top-signoff-5 on top-route-7: -375.5
       and -62.2 ps at func SS, shift SS hold -230.0 ps). Flat, the worst
       shift hold at SS is -24.0 ps, where the command, which times the
       partitions by their Liberty views, reads -199.7 ps on the top's scan
       inputs into a partition; the cause of that difference was not looked
       into
   * - skew (``make hierarchy-skew``)
     - fail: within a partition 45.3 ps at SS and 49.4 ps at FF against
       80 ps; across the hierarchy 195.5 ps at func SS, 120.4 ps at func FF
       and 247.7 ps at shift SS and 158.7 ps at shift FF, against 100 ps
       (196.7, 126.4, 377.8 and 239.7 ps in top-signoff-5)
   * - clock slew (``make clock-slew``), every clock tree pin
     - passes only because the SDC sets no clock slew limit: up to 116.9 ps
       in the partition, 183.3 to 190.1 ps at the top (244.8 to 250.1 ps in
       top-signoff-5)

Not run to the end when this record was written: idle power (its figure
stands for top-route-7, top-signoff-5). Not run on this layout: the
command's routing check.
