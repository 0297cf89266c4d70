Engine route 4: the partition on the current RTL, and its ECO (engine-eco-6)
===========================================================================

The partition from synthesis on the RTL of bench-7 (write credits from the
port, the descriptor's done after its last write header and beat, and the
PI step that no longer waits beyond its sector), with the flow of
engine-route-3 and engine-eco-5 unchanged: ``make -f flow/Makefile final``
and then ``eco`` and ``views``, eight threads on CPUs 0 to 7. The ECO's
layout is the partition's new hand-off, engine-eco-6.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to placement
     - 47.8% starting utilization (9,845 um2)
     - 10 min
   * - clock tree
     - 41 clock nets over 50 ps at first (148.3 ps on the completion
       ingress's write clock leaf), none after five rounds of the clock net
       pass; 5,894 hold buffers
     - 4 min 28 s
   * - global route
     - no overflow, 519,333 um; WC setup +0.6 ps, hold +18.5 ps; BC hold
       +8.9 ps (flow's view)
     - 8 min 55 s
   * - detailed route
     - 0 violations after the sixth iteration, 22.9 GB at the peak
     - 1 h 5 min
   * - ECO
     - before repair WC setup +7.7 ps, BC hold +1.4 ps; no register clock
       pin over 55 ps, so no leaf copied; 2 hold buffers; every signal net
       routed again from the global route, 0 violations; the threshold swap
       took 2 cells to SLVT (WC setup +8.7 to +16.6 ps in the flow's view)
     - 1 h 15 min, beside a CI run on CPUs 8 to 14

Sign-off
--------

``signoff run signoff/copy_engine.toml -j 7 --out
build/signoff/copy_engine_e7`` and ``signoff run
signoff/copy_engine_shift.toml -j 4 --out build/signoff/copy_engine_shift_e7``
on the ECO's layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 745 s
   PASS  clocks       10 of 10 items passed, 1286 s
   PASS  power        3 of 3 items passed, 1765 s
   PASS  routing      6 of 6 items passed, 1798 s
   PASS  drc          3 of 3 items passed, 1904 s
   PASS  ir           2 of 2 items passed, 1963 s
   PASS  gatesim      24 of 24 items passed, 2032 s
   OPEN  mutants      1 of 2 items passed, 2209 s
   SIGNOFF OPEN copy_engine (not signed off): 27 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-eco-6
     - engine-eco-5 (earlier RTL)
   * - Setup at SS, TT, FF (func)
     - +13.4, +115.0, +172.4 ps (``u_desc_gate`` enable from ``desc_valid``)
     - +19.2, +120.0, +178.4 ps
   * - Hold at SS and FF (func; shift the same)
     - +17.5, +1.9 ps (FF at the staging macro's ``wmask_in[16]``, an
       estimate through its typical view)
     - +11.2, +5.2 ps
   * - Port skew at SS, clock slew at register clock pins at TT
     - 21.6 ps, 41.3 ps
     - 31.5 ps, 46.7 ps
   * - Mean clock arrival at SS, TT, FF
     - 299.2, 225.3, 184.2 ps
     - 298.6, 224.9, 183.9 ps
   * - Power at TT (workload), macros' share
     - 75.99 mW, 42.46 mW
     - 75.57 mW, 42.5 mW
   * - Static drop, VDD and VSS
     - 0.449%, 0.299%
     - 0.355%, 0.359%
   * - Cells, utilization of the core
     - 62,405, 56.6%
     - 62,326, 56.6%
   * - Mutants, partition draw
     - 25 of 30 (bar 26), survivors 1, 8, 18, 22 and 29
     - the same

Every check but the mutant bar passes, with DRC, LVS, equivalence and the
gate-level runs; the record stays open without a passing run. The shift
workload's run ends the same way (26.25 mW, drop 0.101% on VDD and 0.068% on
VSS):

.. code-block:: text

   SIGNOFF OPEN copy_engine-shift (not signed off): 27 passed; open: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults The mean
clock arrival moves by under a picosecond, so the top's tree stage keeps its
299 and 184 ps.

Own checks
----------

On the ECO's layout (``make -f flow/Makefile skew slvt-share utilization``,
``make clock-slew CHECKS_SLEW_LEVELS=copy_engine``, ``make
copy_engine-scan-chains copy_engine-scan-shift``):

.. code-block:: text

   PASS clock skew func slow: 38.4 ps, limit 80 ps
   PASS clock skew func fast: 39.8 ps, limit 80 ps
   PASS SLVT share: 14049 of 62405 cells, 22.5%, limit 25%
   PASS starting utilization: 47.8% (9845 um2 at synthesis), allowed 45 to 51%
   PASS clock slew copy_engine func slow: worst 54.2 ps, 0 pins over 72.0 ps (the SDC's max transition on clock paths)
   PASS clock slew copy_engine func typical: worst 49.8 ps, 0 pins over 72.0 ps (the SDC's max transition on clock paths)
   PASS clock slew copy_engine func fast: worst 50.1 ps, 0 pins over 72.0 ps (the SDC's max transition on clock paths)
   PASS chain balance: 434 to 435 flops across this level, the longest 0.2% over the shortest (limit 10%)
   870 shifts on 24 chains, 10480 bits compared, 0 mismatches, 0 unknown

The shift mode's clock slew reads the same at each corner. The clock slew
script now runs on the partition's hand-off for the first time since
engine-route-3 (113.6 ps at SS, one pin 133.3 um from its leaf): every clock
tree pin is within the constraints' 72 ps at every corner and mode. The
four-state reset simulation on the RTL (``make reset-four-state``) passed
with no unknown control output in 3,460 samples. The chain map
(``runs/copy_engine.chains.txt``) is written again from this layout; the
top's map stays top-signoff-9's.

The hold at FF, +1.9 ps, leaves less than the 4 to 6 ps by which hold inside
a partition reads worse in flat timing of the whole block; flat timing waits
on a routed top of this RTL.

.. image:: copy_engine_eco_6.png
