Top sign-off 9: the layout of top-eco-2
=======================================

top-eco-2's layout, with the partition's hand-off engine-eco-3 inside, judged
by ``signoff run`` in both workloads, in the same three runs as top-signoff-7:

- Functional run: every check but bench, coverage, mutants, frozen, faults,
  the project-level checks (levels, goals, record), routing, LVS and DRC,
  ``-j 6`` on CPUs 0 to 5 (46 minutes).
- DRC in a run of its own, ``-j 8`` on CPUs 6 to 13; then the routing check
  (``-j 2``) and LVS (``-j 1``), in runs of their own (below).
- Shift workload: lock, power and drop, ``-j 1`` on CPU 14.

Functional workload
-------------------

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings, gatesim, rtl, power, placement,
         parasitics, corners, grid, constrained, sdc, exceptions, macros
   OPEN  electrical   7 of 13: slew 92 pins over 320 ps at SS (worst wire12062/A 466.9 ps,
                      then the scan enable of engine 0's east header stage, 425.0 ps), 40 at
                      TT, 36 at FF; capacitance passes at every corner
   OPEN  slack        21 of 30: setup func SS -342.7 ps (u_engine_0/hdr_valid to engine 0's
                      east header stage, entry 1's gate enable; 1,160 endpoints, -43.58 ns in
                      all), TT -83.4 ps (6 endpoints); output setup SS -92.3 ps
                      (fab_wr_data[1214] from engine 4's write stage, 684 endpoints); hold
                      func SS -5.6 ps and TT -5.7 ps (fab_rd_valid[0] into engine 0's read
                      stage, 2 endpoints), FF -17.2 ps (43 endpoints, a link stage's scan
                      input and fabric read ports); hold shift SS -35.5 ps (scan_in[72]
                      into engine 3's scan input, 11 endpoints), TT -15.7 ps (8), FF
                      -43.8 ps (50, the descriptor queue into a clock control register's
                      scan input)
   OPEN  clocks       8 of 13: port skew 93.0 ps at SS (engine 4's read stage valid at
                      925.6 ps against a mean of 832.6 ps, 843 of 8,949 port registers
                      over), 68.5 ps at TT, 64.2 ps at FF, against 44.4 ps; clock slew
                      64.0 ps at TT against 60 ps (the reset control's engine 1 reset flop,
                      1 of 13,195 pins)
   OPEN  ir           0 of 2: VDD 1.85% (12.9 mV), VSS 2.36% (16.5 mV), both at u_engine_3,
                      limit 1.8%, with each partition at its own run's 76.52 mW

The run ends SIGNOFF PARTIAL (checks left out): 17 passed. Power in the
workload is 536.69 mW.

Against top-signoff-7 (top-eco-1, the same placement and tree):

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-7
     - top-signoff-9
   * - setup, func SS
     - -351.4 ps, 984 endpoints
     - -342.7 ps, 1,160 endpoints
   * - output setup, func SS
     - -90.0 ps, 617 endpoints
     - -92.3 ps, 684 endpoints
   * - hold, func SS / TT / FF
     - -2.0 / -19.4 / -34.2 ps
     - -5.6 / -5.7 / -17.2 ps
   * - hold, shift SS / TT / FF
     - -199.7 / -139.6 / -117.0 ps
     - -35.5 / -15.7 / -43.8 ps
   * - endpoints under hold, shift SS
     - 78
     - 11
   * - pins over the slew limit, SS / TT / FF
     - 99 / 37 / 35
     - 92 / 40 / 36
   * - port skew, SS
     - 93.4 ps
     - 93.0 ps
   * - clock slew, TT
     - 63.9 ps, 1 pin
     - 64.0 ps, the same pin
   * - drop, VDD / VSS
     - 1.85% / 2.36%
     - 1.85% / 2.36%

The scan ports into engines 4 and 5 now pass in shift mode. The worst shift
hold at SS is on engine 3's scan inputs: sign-off launches a phase's input
from the earlier of its two engines' mux inputs (engine 2's, at the
divider's inverter), where the ECO counted each engine's budgets from its own
mux input, 58.7 ps of wire buffer later. With that one change to the
constraints, the flow's view of this layout with sign-off's SPEF reads
-35.5 ps at WC on ``scan_in[72]``, as sign-off does at SS (a probe); the
ECO's next run repairs against it. The hold misses at FF and the shift-mode
misses inside the top come with the detailed route: the ECO repaired them to
6 ps at WC and -4.3 ps at BC on top-route-7's parasitics.

Shift workload
--------------

.. code-block:: text

   PASS  lock, power (186.78 mW), ir (VDD 0.643%, VSS 0.821%, limit 1.8%)

DRC, LVS, scan chains and scan shift
------------------------------------

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4867 s  (-j 2 on CPUs 6 and 7)
   PASS  lvs          7 of 7 items passed, 986 s   (-j 1 on CPU 8, beside the routing check)
   PASS  drc          3 of 3 items passed, 3978 s
           note: the deck ran on 684 of the die's 3420 windows; --seed draws others
           note: 997303 markers lie in 17 rules that stock blocks break too, and are not judged

The routing check finds 0 rule violations, 0 opens of 77,314 signal nets,
0 shorts, nothing outside the die and no net above M7: 3,028,286 um of signal
wire, 806,889 vias. It ran after DRC, with LVS and the own checks beside it,
and took 81 minutes (67 on top-eco-1's layout, top-signoff-8).

The project's own chain checks on top-eco-2's layout (``make
copy_top-scan-chains copy_top-scan-shift``, CPU 14): no phase-group crossing
without a lockup latch, no chain ending on a synchronizer's first stage,
chains of 425 to 435 flops (2.4%), the map ``runs/copy_top.chains.txt``
unchanged; 870 shifts on 175 chains over both final netlists, 76,720 bits
compared, 0 mismatches, 0 unknown (compile 50 s, simulation 1,216 s).

Own checks
----------

On top-eco-2's and engine-eco-3's final netlists and SPEF (``make flat-timing
hierarchy-skew clock-slew CHECKS_WORK=build/checks9``, CPUs 0 to 3, four
threads; ``make`` stopped after the failing flat timing, and the other two
were run with ``-k``):

.. list-table::
   :header-rows: 1

   * - Check
     - top-signoff-7 (top-eco-1)
     - top-signoff-9 (top-eco-2)
   * - flat setup, func SS / FF
     - -384.0 / +56.9 ps
     - -375.4 / +59.9 ps
   * - flat hold, func SS / FF
     - -5.8 / -38.2 ps
     - -7.9 / -19.1 ps
   * - flat setup, shift SS / FF
     - +26.7 / +402.8 ps
     - +27.2 / +403.3 ps
   * - flat hold, shift SS / FF
     - -24.0 / -40.8 ps
     - -22.9 / -43.8 ps
   * - hierarchy skew, func SS / FF
     - 195.5 / 120.4 ps
     - 194.8 / 115.5 ps
   * - hierarchy skew, shift SS / FF
     - 247.7 / 158.7 ps
     - 247.8 / 159.0 ps
   * - skew within a partition, SS / FF
     - 45.3 / 49.4 ps
     - 45.3 / 49.4 ps
   * - clock slew at every clock tree pin, the top (the partition)
     - 183.3 to 190.1 ps (116.9 ps)
     - 188.4 to 193.8 ps (116.9 ps)

The clock slew script passes only because the SDC sets no clock slew limit;
the command's own clock slew check, at register clock pins, is in the
functional run above. Idle power was not run on this layout (its figure
stands for top-route-7, top-signoff-5).
