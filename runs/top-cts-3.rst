Top clock tree 3
================

The top from synthesis to its clock tree, ``make copy_top-grt`` (which runs the
stages up to global routing), 6 threads (CPUs 8 to 13), on the views of
engine-route-2 and ``ENGINE_CLOCK_LATENCY`` of 339 ps (SS) and 209 ps (FF)
from that run's global route. Changes against top-cts-2 are listed there.
The run took three tries: a new set of partition views reran synthesis and
placement, and two tree stages stopped at the hold repair's buffer limit
(design review row 42).

Placement
---------

.. code-block:: text

   Read stage of engine 2: 598 cells at x = 143.3 um
   Read stage of engine 4: 598 cells at x = 224.9 um
   Clock cells: 5 cells (2 registers) of u_engine_0's gate enable moved beside the gate
       final | 15 | 284 | 9 | 1 | 40 | +0.0% | -177.982 | -5165.1 | -83826.1 | 1161 | u_completion_status/u_queue/entry\[3\].word\[15\]$_DFF_P_/D

On the first try's placement (same settings, engine-route-1 views), an own
path scan at the slow corner grouped the failing endpoints as below. The read
links and root-gate enables of top-cts-1 and -2 are gone.

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints
     - Worst (ps)
   * - write stage ``read_select`` to ``fab_wr_data``
     - 666
     - -129.0
   * - status slot to completion status queue
     - 344
     - -169.8
   * - write stage to ``fab_wr_be``
     - 96
     - -70.9
   * - header arbiter to ``fab_hdr_*``
     - 40
     - -35.8

The status queue sits at x = 319 to 345 um, west of the status slots (392 to
633 um), pulled toward the register port's pins at the west end of the north
edge; the slot-to-queue path carries six wire buffers (about 240 ps).

Tree
----

.. code-block:: text

   Clock tree: gated branches round 1, 39 of 74 gates early against the ungated registers' mean 801.6 ps, 55 delay buffers (WC)
   Clock tree: gated registers' mean 806.8 ps, ungated registers' mean 801.6 ps (WC)
   Clock tree: shift_clk_0 at the management registers 723.5 ps, at the ungated core registers 738.1 ps (WC)
   Clock tree: core_clk registers 877.2 to 1017.0 ps, mean 949.4 ps; partitions' registers 888.6 to 943.9 ps (WC)
   Clock tree: core_clk registers 530.4 to 645.7 ps, mean 588.4 ps; partitions' registers 541.0 to 568.4 ps (BC)

Across the hierarchy the core-clock registers span 877.2 to 1017.0 ps at SS
(139.8 ps, placement parasitics), against the 100 ps target; the top's own
tree makes most of it.

Repair
------

.. list-table::
   :header-rows: 1

   * - Try
     - Hold repair
   * - first (shift clocks generated from ``test_clk``)
     - stopped at the buffer limit, 14,589 buffers, -355.6 ps left
   * - second (shift phases as clocks at the muxes, D pins dropped)
     - stopped at the buffer limit, 14,589 buffers, -295.7 ps left, and each
       timing update took about ten times as long with the exception on
       13,000 pins
   * - third (partition-launched shift paths dropped, limit 40%)
     - 15,694 buffers, -156.0 ps left at ``reg_wdata`` into the register port

.. code-block:: text

       final | 24 | 275 | 22 | 0 | 34 | +0.0% | -197.882 | -34842.5 | -147645.7 | 2326 | u_completion_status/u_queue/entry\[6\].word\[35\]$_DFF_P_/D
       final | 0 | 15694 | 0 | +0.8% | -156.007 | -82031.703 | u_register_port/write_data[23]$_DFF_P_/D

Not done here: sign-off timing of this database, which is not routed.
