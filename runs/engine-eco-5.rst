Engine ECO 5: the partition's ECO on engine-route-3, routed again in full
==========================================================================

The clock slew and hold ECO (``make -f flow/Makefile eco``) on
engine-route-3's routed layout, 8 threads on CPUs 0 to 7, then its views
(one corner a session) and the sign-off command on both workloads.

The route
---------

The repair is the same in every attempt: 138 hold buffers at a 6 ps margin
and one copy of the leaf buffer that served
``u_completion_ingress/write_data[192]``'s clock pin (113.6 ps of edge at SS
before). The detailed route is what changed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires removed before the route
     - Outcome
   * - engine-route-3's ECO
     - the changed nets (137)
     - DRT-1231 on ``u_source_realigner/out_pi[87]``'s SE pin
   * - 1
     - the changed nets and every net within 1 um of a cell on them (4,464)
     - DRT-1231 on the same pin
   * - 2
     - the changed nets; after each stop, the stopping pin's net
     - DRT-1231 on the same pin, then on ``pending_sector_end``'s SE pin,
       then on ``u_destination_realigner/destination_job[168]``'s SE pin
   * - 3
     - the changed nets and every scan enable net; after a stop, every net
       on that pin of that cell type
     - DRT-1231 on ``u_completion_ingress/write_data[190]``'s SI pin (stopped
       by hand with 10,358 SI nets to route)
   * - 4
     - every signal net (62,501), each keeping its global route
     - clean: 51 min 47 s of detailed route, 24.9 GB, 1 h in all

No new cell stood within 2 um of the first pin. The router takes the pin
access of the changed design afresh, and a kept wire that reaches a pin
where that access no longer allows stops it. The fourth attempt is now the
ECO (``flow/copy_engine/eco.tcl``).

Sign-off
--------

The bench on the current RTL, with the read link stages' beat registers
now loading without their gate (runs/rtl-freeze.rst), ran first: ``signoff
run signoff/copy_engine.toml --only lock,design,bench,mutants -j 7 --out
build/signoff/mutants_r1`` passes the bench's 15 items with 0.9996 beats a
cycle, and the mutants stay at 25 of 30 with the same five survivors.


``signoff run signoff/copy_engine.toml -j 9 --out
build/signoff/copy_engine_e5`` and ``signoff run
signoff/copy_engine_shift.toml -j 5 --out
build/signoff/copy_engine_shift_e5``, on the layout before the threshold
swap below.

.. code-block:: text

   OPEN  slack    fail setup/func/SS: -0.00705 ns (at least 0), rd_tag_q[0]$_DFF_P_/QN to
                  u_completion_ingress/tag_beat[24][2]$_DFFE_PP_/D; 12 of 22027 endpoints miss
   PASS  ir       drop/VDD 0.35471 % (at most 0.6); drop/VSS 0.35857 %
   SIGNOFF FAIL copy_engine (not signed off): 25 passed; failed: clocks; open: mutants, slack, record

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-3 (before the ECO)
     - engine-eco-5
   * - Setup at SS
     - +12.7 ps at WC in the ECO's view
     - -7.1 ps, 12 endpoints
   * - Hold at SS, TT, FF
     - -2.7, -1.2, -5.2 ps
     - +11.2, +8.7, +5.2 ps
   * - Clock slew at TT, register clock pins
     - 109.4 ps at one pin
     - 46.7 ps, none over 60 ps
   * - Port skew at SS
     - \-
     - 31.5 ps (at most 44.4)
   * - Static drop, VDD and VSS
     - 0.36%, 0.36%
     - 0.355%, 0.359%
   * - Power, workload at TT
     - \-
     - 75.57 mW

DRC (47 of 231 windows), LVS, equivalence, gate-level runs, routing and
power pass. The clock check fails only because its pending row no longer
fails, and is taken out. The mutants stay at 25 of 30 (mutant-tests-3).

The full reroute cost about 20 ps of setup on the read tag path into the
completion ingress (+12.7 ps in the flow's view before the repair, -7.0 ps
after the route).

Threshold swap
--------------

The ECO now ends with a threshold swap on the extracted layout
(``flow/copy_engine/vt_swap.tcl``) and a second final report, which
extracts again:

.. code-block:: text

   Threshold swap before, WC: setup WNS -7.0 ps TNS -55.3 ps, hold WNS 8.0 ps
   Threshold swap round 1: 52 paths within 10 ps, 20 cells to SLVT
   Threshold swap after, WC: setup WNS 16.0 ps TNS 0.0 ps, hold WNS 8.0 ps

``signoff run signoff/copy_engine.toml --only
lock,placement,size,structure,design,equiv,lvs,parasitics,corners,slack,clocks,electrical,constrained,sdc,exceptions
-j 8 --out build/signoff/copy_engine_e5vt`` on the swapped layout: setup
at SS +19.2 ps, hold at FF +5.2 ps, and every other item in the list
passes; slack and clocks fail only on their pending rows, which no longer
fail and are taken out. The own checks on it (``make -f flow/Makefile skew
slvt-share utilization``):

.. code-block:: text

   PASS clock skew func slow: 52.9 ps, limit 80 ps
   PASS clock skew func fast: 50.1 ps, limit 80 ps
   PASS clock skew shift slow: 52.9 ps, limit 80 ps
   PASS SLVT share: 11821 of 62326 cells, 19.0%, limit 25%
   PASS starting utilization: 47.9% (9865 um2 at synthesis), allowed 45 to 51%

The views (``make -f flow/Makefile views``, one corner a session) are
written from the swapped layout.

Sign-off of the hand-off
------------------------

``signoff run signoff/copy_engine.toml -j 8 --out
build/signoff/copy_engine_e6`` and ``signoff run
signoff/copy_engine_shift.toml -j 5 --out
build/signoff/copy_engine_shift_e6`` on the swapped layout, the partition's
hand-off:

.. code-block:: text

   PASS  slack    setup/func/SS 0.019236 ns; hold/func/FF 0.005211 ns
   PASS  clocks   port_skew/func/SS/core_clk 0.031461 ns (at most 0.04444); slew/func/TT 46.73 ps (at most 60)
   PASS  ir       drop/VDD 0.35471 %; drop/VSS 0.35857 % (at most 0.6)
   PASS  drc      deck ran 258 rules
   SIGNOFF OPEN copy_engine (not signed off): 27 passed; open: mutants, record
   SIGNOFF OPEN copy_engine-shift (not signed off): 27 passed; open: mutants, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - Shift workload
   * - Setup at SS, TT, FF (func)
     - +19.2, +120.0, +178.4 ps
     - as workload
   * - Hold at SS, TT, FF (both modes)
     - +11.2, +8.7, +5.2 ps
     - as workload
   * - Mean clock arrival at SS, TT, FF
     - 298.6, 224.9, 183.9 ps
     - \-
   * - Power at TT
     - 75.57 mW
     - 26.3 mW
   * - Static drop, VDD and VSS
     - 0.355%, 0.359%
     - 0.075%, 0.078%
   * - Cells, utilization of the core
     - 62,326, 56.6%
     - \-

Only the mutant bar (25 of 30 against 26, mutant-tests-3) and the record,
which needs a passing run, stay open. The top's tree stage now balances
against the partition's mean clock arrival from this run (299 and 184 ps,
``flow/copy_top/config.mk``); top-route-9 ran with engine-route-2's 339 and
209 ps.
