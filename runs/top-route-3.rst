Top route 3: bands closed, first routed top
===========================================

The top from synthesis through detailed routing (``make copy_top-grt``, then
``make copy_top-route``), 6 threads on CPUs 8 to 13, on the views of the
partition's hand-off (engine-eco-2) and ``ENGINE_CLOCK_LATENCY`` of 339 ps
(SS) and 209 ps (FF).

Changes against top-cts-3 and top-route-2
-----------------------------------------

- The bands between the partitions and the die edge are closed to placement
  after global placement, their tap cells removed, and before each
  legalization every movable cell in a band or over a partition is moved to
  the nearest edge with sites (``flow/copy_top/band_blockages.tcl``).
- The global route stage skips antenna repair: the platform has no antenna
  diode (GRT-0246), and the repair left the stage without a route for the
  parasitics that follow (EST-0005, top-route-2).

Tries that did not reach the tree:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - first
     - blockages made in the floorplan, before global placement; register
       port, clocks, resets and test pins moved over the channel between the
       north row's middle and east partitions
     - global placement diverged (GPL-0305): the read-link regions of
       engines 2 to 5 keep an overflow of 1.4558 from the first iteration,
       and once the main region converged their step length grew until it
       overflowed
   * - second
     - blockages after global placement, pins over the channel
     - GPL-0305 again, so the pin move alone sets it off; the pins went back
       over the end columns
   * - third
     - pins as in top-cts-3, blockages after global placement
     - detail placement failed on 25 of the resize step's wire buffers
       (DPL-0036), which stood over the partitions or in the bands beyond its
       search; the cells are now moved out before each legalization

Two runs reached global routing. Run A cleared cells over a partition to its
nearest edge, sideways as often as not; run B (``flow/copy_top/band_blockages.tcl``
as committed) sends them to the spine below or above it, and sideways only
within 10 um of a side. Both share the synthesis and global placement, which
is deterministic at a fixed thread count. Run B was built in a separate work
folder on CPUs 0 to 5, with the same 6 threads, and its database is the one
routed.

Placement and tree
------------------

Run B:

.. code-block:: text

   Band blockages: 6 bands closed, 326 tap cells in them removed
   Band blockages (global placement): 382 cells moved out of the bands and off the partitions, 41.5 um on average
   Band blockages (resize): 3784 cells moved out of the bands and off the partitions, 14.8 um on average
   Clock tree: core_clk registers 836.5 to 955.6 ps, mean 902.4 ps; partitions' registers 856.8 to 892.0 ps (WC)
   Clock tree: core_clk registers 511.0 to 611.1 ps, mean 563.4 ps; partitions' registers 524.8 to 545.2 ps (BC)
   setup repair final: WNS -204.0 ps, TNS -21,111 ps, worst u_completion_status/u_queue/entry[4].word[1]
   hold repair: 13,433 failing endpoints; final 14,811 buffers, WNS -128.6 ps, TNS -65,939 ps, worst u_register_port/write_data[31]

Run A had -224.4 ps setup and -122.7 ps hold (TNS -79,113 ps, 14,773 buffers),
and its core-clock registers spanned 838.1 to 962.1 ps at SS.

Across the hierarchy the core-clock registers span 836.5 to 955.6 ps at SS
(119.1 ps at placement parasitics; 139.8 ps in top-cts-3) and 511.0 to
611.1 ps at FF (100.1 ps), against 100 ps. The setup miss is still the status
slot to the completion status queue. Hold repair stops with 128.6 ps left at
the register port's write data inputs, whose registers hang about 95 ps of
wire buffers below the management tree's other registers (read on top-cts-3's
database at FF).

After the repair, an own scan of run B's tree database at FF (placement
parasitics, ``find_timing_paths -path_delay min``, one path an endpoint) found
3,544 endpoints still failing hold, grouped by the first two levels of their
start and end names:

.. list-table::
   :header-rows: 1

   * - Start -> end
     - Endpoints
     - Worst (ps)
   * - link stage -> link stage
     - 1,874
     - -59.2
   * - descriptor queue -> descriptor dispatch
     - 444
     - -62.2
   * - ``fab_rd_data`` -> link stage
     - 342
     - -23.2
   * - descriptor dispatch -> descriptor queue
     - 156
     - -15.6
   * - completion status queue -> itself
     - 136
     - -61.3
   * - each partition -> its link stage
     - 43 or 44 each
     - -52.1 to -92.8
   * - ``reg_wdata``, ``reg_addr`` -> register port
     - 33
     - -107.5

The scan did not separate the functional and shift clocks' paths.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Run A overflow
     - Run B overflow
   * - M2
     - 5,542
     - 4,296
   * - M3
     - 800
     - 607
   * - M4
     - 4,617
     - 5,552
   * - M5
     - 515
     - 366
   * - M6
     - 2,597
     - 2,946
   * - M7
     - 22
     - 9
   * - Total
     - 14,093
     - 13,776
   * - Tiles in the congestion report
     - 4,357
     - 2,590

Both stages end with a route and write their database (22.7 and 33.4 minutes
of routing). The vertical overflow over the north-west partition is gone (M3
13,475 in top-route-2's second try). By place, from the congestion reports
(50 x 25 um squares):

.. list-table::
   :header-rows: 1

   * - Place
     - Run A
     - Run B
     - Cause, from the nets named there
   * - over the north partitions, horizontal
     - 1,950 tiles of zero capacity
     - 259
     - in run A, wire buffer chains moved sideways off a partition to the end
       column and the channels, so that the nets between them run east to
       west over the partition, which has no horizontal track for the top
       (``net18002``, ``net18021`` and three more, 357 tiles each)
   * - spine, y 175 to 200, x 500 to 600 and 250 to 350, horizontal
     - about 1,150
     - about 1,270
     - 1,564 wire buffers of the long links stand in x 480 to 620, y 160 to
       222 (run A): the spine's horizontal tracks carry every link that
       crosses the die
   * - over engine 2, vertical
     - about 700
     - about 700
     - ``core_clk``, ``test_clk``, ``test_mode`` and one reset buffer net
       from the pins at the centre of the north edge, 179 tiles each, which
       the router puts on layers below M7 over the partition

Detailed route
--------------

Run A's detailed route, at three iterations, ended its first iteration after
47 minutes with 48,840 violations; the second had reached a fifth of the die
after 14 minutes, about 70 minutes an iteration, and was stopped. The route
is now given an end iteration of 1, which, as run B showed, runs iterations 0
and 1. Run B's first iteration took 47 minutes and left 44,413 violations
(48,840 in run A):

.. code-block:: text

   Completing 100% with 34660 violations.
   [INFO DRT-0199]   Number of violations = 44413.
   [INFO DRT-0195] Start 1st optimization iteration.

The second iteration took 58 minutes and left 17,646 (1 hour 54 minutes for
the stage, 30 GB at its peak):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    683      0    472      0     71      0     39      0
   EOL                  0    464      0    360      0    367      0    107      0     22      0      6
   Metal Spacing      153    313      0   1224      0    477      0    111      0     23      0      8
   Short                0   1675     96    969     33   1865     27    199      5    388      2      9
   eolKeepOut           0   2196      0   1281      0   2433      0    597      0    169      0     21
   Total wire length = 2942074 um (M7 27,787 um)

The final report and GDS followed (``make copy_top-final``, about 15
minutes). Sign-off and the own checks on this layout are in top-signoff-1.

.. image:: copy_top_routed_3.png

Next: the clock, reset and test pins off the partition; fewer links across the
spine, or more of its horizontal tracks for them; the status queue beside the
status slots; the register port's place in the management tree.
