Engine route 2: the partition rebuilt, its ECO and sign-off
===========================================================

The partition again from its floorplan, on the same RTL as engine-route-1,
with the scan reorder fixed (design review row 33) and the shared scan scripts
at their current state, ``make -f flow/Makefile final``, 8 threads (CPUs 0 to
7). Then two ECO rounds on the routed database, the views one corner a session
and the sign-off command in both workload configurations.

Flow
----

Against engine-route-1, the tree and global route repair hold with 12 ps to
spare (was 6) and slew with a fifth to spare. A first try at 20 ps put 12,722
endpoints, nearly all scan inputs, under the margin and stopped at the
resizer's buffer limit (RSZ-0060) after 11,966 buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - placement
     - from the floorplan, on the shared scan scripts
     - 4 min 23 s (global placement)
   * - clock tree
     - 6,780 hold buffers at 12 ps
     - 3 min 29 s
   * - global route
     - no overflow; WC setup +2.3 ps, BC hold +11.9 ps; registers 316.5 to
       371.8 ps, mean 339.2 ps (WC), 192.3 to 249.0 ps, mean 209.3 ps (BC)
     - 7 min 5 s
   * - detailed route
     - 0 violations after the fifth iteration
     - 50 min 44 s

Sign-off of the flow's own database
-----------------------------------

``signoff run signoff/copy_engine.toml`` on the flow's final database: the
equivalence, RTL, gate-level, power and signal-slew checks now pass. What
remained:

.. code-block:: text

   fail hold/func/SS: -0.000673 ns (at least 0), scan_in[7] to u_completion_ingress/write_data[137]$_DFF_P_/SI; 1 of 22027 endpoints miss
   fail slew/func/TT: 67.697 ps (at most 60), u_source_realigner/sectors_left[0]$_DFFE_PP_/CLK; 2 of 10419 pins over
   fail drop/VDD: 0.65671 % (at most 0.6), 4.6 mV at u_staging_buffer/gen_row[0].gen_column[1].u_ram/u_macro
   fail all: 80 % (at least 85), 24 of 30 caught

The clock leaf ``clkbuf_leaf_78_clk_regs`` at (128.6, 25.9) um served three
registers up to 98 um away, which gave the slew.

ECO
---

``make -f flow/Makefile eco`` reads the routed database with its SPEF at both
corners, repairs on it with the existing cells locked, removes the wires of
the changed nets and routes again.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Sign-off result
   * - engine-eco-1
     - 11 clock pins over 50 ps got a buffer of their own halfway from their
       leaf; hold margin 3 ps, 21 buffers
     - clock slew passes; port skew 46.4 ps at ``sectors_left[0]`` (limit
       44.4 ps), hold -0.9 ps at FF on one staging macro's read enable
   * - engine-eco-2
     - clock pins over 55 ps move to the nearest leaf of their own tree
       (``sectors_left[0]`` to a leaf 5.6 um away, ``wr_valid`` to one 58.8 um
       away; ``g_queue[1].entry[48]`` has none nearer); hold margin 6 ps,
       68 buffers; detailed route 0 violations
     - see below

Locking the existing cells around legalization let the router find every pin:
the earlier ECO's DRT-1231 (design review row 34) did not come back.

Own checks on engine-eco-2, SPEF from the final report:

.. code-block:: text

   PASS clock skew func slow: 44.9 ps, limit 80 ps
   PASS clock skew func fast: 44.1 ps, limit 80 ps
   PASS SLVT share: 11816 of 63469 cells, 18.6%, limit 25%
   PASS starting utilization: 47.9% (9865 um2 at synthesis), allowed 45 to 51%
   Layout utilization: 57.1% (11747 um2 of cells, taps and macros)

Mutants
-------

With the new errors test (an error completion on tag 11 while its descriptor
still issues reads), ``signoff run signoff/copy_engine.toml --only mutants``
catches 25 of 30, survivor 26 now caught. The other five change no port in
legal use (design review row 41). The control draw stays at 16 of 20.

Sign-off of the hand-off
------------------------

``signoff run`` on engine-eco-2 in both workload configurations (-j 4 and 6):

.. list-table::
   :header-rows: 1

   * - Item
     - Functional workload
     - Staggered-shift workload
   * - setup, hold slack
     - +5.9 ps, +6.1 ps
     - same layout and modes
   * - power
     - 76.5 mW
     - 26.5 mW
   * - static drop
     - 0.657% VDD, 0.686% VSS (limit 0.6%)
     - pass
   * - clock slew
     - 67.4 ps at ``u_destination_realigner/g_queue[1].entry[48]`` (TT)
     - same
   * - mutants
     - 25 of 30, 16 of 20
     - same
   * - equivalence, RTL, gate-level, LVS, DRC, routing
     - pass
     - pass

Both runs end SIGNOFF FAIL. Besides the open items above, slack and the shift
run's drop failed only on pending rows that no longer applied, now removed.

.. image:: copy_engine_routed_2.png
