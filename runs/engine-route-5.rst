Engine route 5: the partition's hand-off laid out again on a new machine
=======================================================================

The build machine was replaced, and the build folder with it. The partition
was laid out again from the committed files, with the flow, RTL and thread
count of engine-route-4: ``make -f flow/Makefile final``, then ``eco`` and
``views``, eight threads on CPUs 0 to 7, from 01:26 to 04:05 (2 hours 39
minutes). The stitch script had changed since (the top's chains by clock
tree, top-stitch-trial-1), and its partition path, one group of all flops,
orders the flops as before; the run took the new script only after the
partition's own stitch, which used the earlier one.

Every figure that the flow prints equals engine-route-4's and engine-eco-6's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (the same in engine-route-4)
     - Time
   * - floorplan
     - 203.904 x 100.980 um, 48.0% starting utilization
     - \-
   * - scan stitch
     - 10,424 flops in 24 chains of 434 to 435
     - \-
   * - clock tree
     - 41 clock nets over 50 ps (148.3 ps on the completion ingress's write
       clock leaf), none after five rounds of the clock net pass
     - 3 min 34 s
   * - global route
     - WC setup +0.6 ps, hold +18.5 ps; BC hold +8.9 ps (flow's view)
     - 6 min 55 s
   * - detailed route
     - 23,538, 3,796, 2,985, 133, 5 and 0 violations over six iterations,
       22.6 GB at the peak
     - 58 min 12 s
   * - ECO
     - before repair WC setup +7.7 ps, BC hold +1.4 ps; no leaf copied; 2
       hold buffers; every signal net routed again, 0 violations; threshold
       swap of 2 cells to SLVT, WC setup +8.7 to +16.6 ps (flow's view)
     - about 1 h, then the report, swap and views

The chain map that ``make copy_engine-scan-chains`` writes from the new
hand-off is byte for byte the committed one (``runs/copy_engine.chains.txt``;
every chain check passes, 434 to 435 flops). The GDS and databases of
engine-eco-6 went with the old machine, so they were not compared; the
sign-off command was not run again on this layout, and engine-route-4's
sign-off figures stand for it on the strength of the equal figures above.

Shift capture
-------------

``make shift-capture`` on the partition's routed netlist before the ECO and on
the hand-off (``eco/6_final.v``):

.. code-block:: text

   PASS shift capture: 568 functional inputs end at scan flop D 568, clock gate ENA 2; 0 other endpoints

Bad input: the same routed netlist with one input register
(``desc_data_q[104]``, behind ``desc_data[104]``) made a plain DFFHQNx1, with
its scan pins dropped (a scratch edit, not kept):

.. code-block:: text

   FAIL shift capture: 568 functional inputs end at scan flop D 567, clock gate ENA 2; 1 other endpoints: desc_data[104] to desc_data_q[104]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
