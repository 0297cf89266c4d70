Engine route 1: first routed partition and its sign-off
=======================================================

The partition from synthesis to GDS on the RTL of the commit "Pace read issue,
hold a cold drain and close header gaps in the write builder" (the partition's
RTL has not changed since), 8 threads, then the project's skew script, the
views one corner a session, a hold ECO and the sign-off command
(``signoff run signoff/copy_engine.toml``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - clock tree
     - 143 branches balanced against the latest register in three rounds
       (98, 6 and 0 buffers); registers 312.8 to 362.8 ps (WC), 187.4 to
       241.0 ps (BC) at placement parasitics
     - 2 min 55 s
   * - global route
     - no overflow; 558 hold buffers; WC setup +1.0 ps, BC hold +0.8 ps
     - 8 min 20 s
   * - detailed route
     - 0 violations, 414.6 mm, 663,015 vias
     - 58 min 54 s
   * - final report
     - 141,116 instances with fill; the flow's drop analysis 6.05% on VDD,
       fed from every M6 pin (not the sign-off figure)
     - 3 min 17 s

Own skew script on the final database and its SPEF, ``func`` mode: 48.3 ps at
SS (registers 297.4 to 345.8 ps, mean 318.0 ps) and 51.8 ps at FF (179.4 to
231.2 ps, mean 195.7 ps), against 80 ps. The staging macros' clocks sit 5.7 to
17.7 ps before the registers' mean.

Hold ECO
--------

``make eco`` repairs hold on the routed database with its extracted
parasitics. Before repair: WC hold -7.5 ps, BC hold -12.5 ps (TNS -100.2 ps).

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - margin 10 ps
     - 1,663 hold buffers for 1,641 endpoints; the incremental global route
       ran 45 minutes on one thread and was stopped
   * - margin 3 ps
     - 169 buffers; incremental global route stopped on GRT-0232 (the routed
       wires fill tiles past their capacity); then allowed
   * - same, congestion allowed
     - detailed route stopped on DRT-1231 at a scan enable pin of
       ``u_descriptor_control``
   * - that net routed again
     - DRT-1231 at a scan enable pin of ``u_write_builder``
   * - whole scan enable tree routed again
     - DRT-1231 at a data pin of ``u_guard_engine``

The ECO is not part of the hand-off (design review row 34).

Sign-off
--------

``signoff run signoff/copy_engine.toml`` (-j 6, 27 minutes): SIGNOFF FAIL.
Checks that failed only on a pending row that no longer applied (placement,
macros, grid, routing, antenna, drc, lvs, crossings, corners, parasitics, sdc,
constrained, exceptions) passed their own items, and their rows are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (``func``)
     - +12.8 / +115.7 / +174.8 ps
   * - hold slack, SS / FF
     - +2.3 / -8.0 ps (18 of 22,027 endpoints)
   * - clock skew, latency
     - 51.8 ps, 318.0 ps
   * - clock slew
     - 66.4 ps at one register clock pin at TT (limit 60)
   * - signal slew
     - 38 to 43 pins over 320 ps, worst 383.6 ps at FF
   * - DRC, router violations
     - 0, 0 (15,126 markers in 14 rules that stock blocks break, not judged)
   * - utilization, cells
     - 56.2%; 60,831 placed cells, 56,236 at synthesis
   * - mutants over the partition's modules
     - 22 of 30 (bar 26), 16 of 20 in control logic

The equivalence and RTL checks find ``u_completion_ingress.lookup_be[26]``
different, and the gate-level runs fail on the final netlist. Tracing the
register's data cone through the saved databases:

.. code-block:: text

   2_1_floorplan: LEAF REG rd_be_q[26]$_DFF_P_
   3_place:       LEAF REG rd_be_q[26]$_DFF_P_
   4_cts:         LEAF REG u_completion_ingress/tag_left[16][1]$_DFFE_PP_

The scan reorder after the tree moved the input of the buffer that led to
chain 0's scan output, and that buffer also fed ``lookup_be[26]``'s logic. The
reorder now moves only a buffer whose output reaches the port alone; on the
placed partition the rule changes exactly chain 0's exit (old ``wire6230``,
new ``wire6229``). The partition has to be rebuilt from its clock tree, which
did not fit this session. The gate-level ``idle`` run from random starts also
read the unreset descriptor staging registers of the top, fixed in the RTL
(design review row 38).

.. image:: copy_engine_routed_1.png
