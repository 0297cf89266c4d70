Top route 7: a grid for the partitions' functional current, hold cells in the tree stage
==========================================================================================

The top from synthesis through detailed routing and the final report
(``make copy_top-synth`` to ``copy_top-final``), 6 threads on CPUs 8 to 13,
on the views and GDS of the partition's hand-off engine-eco-3 (synthesis,
placement and the tree stage read engine-eco-4's views, which were written
while that trial was the hand-off; they differ from engine-eco-3's only in
the timing inside the partition).

Changes against top-route-6
---------------------------

- The grid (``flow/copy_top/pdn.tcl``): M8 and M9 straps 2.0 um wide (the
  layers' widest) in VDD and VSS pairs on a 6 um pitch, in place of 1.6 um on
  10 um, and M7 straps at 1.8 um over each partition in place of 3.6 um.
  Each bump's landing covers three straps of its own net on M9. The feed
  points now tile each strap segment under a landing, one per strap width
  (``flow/copy_top/power_sources.tcl``; five per segment before).
- The completion status's square at density 0.30 and the descriptor
  dispatch's at 0.22 (0.35 and 0.25), where 18 of top-route-6's 19 router
  violations stood.
- The hold buffer cells (HB1xp67 to HB4xp67) free in the tree stage.

The last change first went into every stage. Synthesis then mapped 328 cells
to HB1xp67 and the port buffering took HB3xp67, whose names the move of port
buffers to their pins does not take for buffers: 31 of about 4,000 moved, and
setup after placement stood at -711.4 ps on the write data outputs, with the
core tree 75 ps later than top-route-6's at the partitions' clock pins. That
try was stopped in its global route. The cells are now barred in every stage
but the tree stage (``COPY_TOP_CTS_DONT_USE`` in ``flow/copy_top.mk``), and
the run was started again from synthesis.

The grid, on the floorplan
--------------------------

The drop solver of the sign-off command's own script, run by hand on the
floorplan with the partitions' currents alone (each partition at 76.5 mW,
engine-eco-3's functional run), fed either at whole strap segments under the
landings or at the feed points that the flow writes:

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD
     - VSS
   * - top-route-6's (M8, M9 1.6 um on 10 um; M7 3.6 um over the partitions)
     - segments
     - 4.61%
     - \-
   * - M8, M9 2.0 um on 6 um
     - segments
     - 2.71%
     - \-
   * - and M7 2.4 um over the partitions
     - segments
     - 2.31%
     - \-
   * - and M7 1.8 um over the partitions
     - segments
     - 1.83%
     - 2.05%
   * - and M7 1.44 um over the partitions, 1.8 um over the rest
     - segments
     - 1.76%
     - 1.86%
   * - M7 1.8 um over the partitions (taken), this run's floorplan
     - feed points
     - 1.84%
     - 2.35%
   * - M8, M9 1.9 um on 5.88 um, aligned so that every landing covers four
       straps of its own net
     - feed points
     - 1.95%
     - 2.22%

The sign-off command had read 4.66% on VDD with top-route-6's grid, so the
floorplan figures stand close to the routed ones. At 1.44 um the M7 straps
over a partition leave no track between them, and the top's nets that cross
a partition need some, so 1.8 um was taken. The middle partitions are the
worst on both nets, and VSS is worse than VDD on every partition; of the
power lost in the metal over the middle north partition (the solver's
currents, vias left out), most goes in M8 and then in the partition's own
M6 pins. M8 is the only layer above the
partitions that runs east to west, and it is at its widest. The grid alone
therefore does not reach 1.8% here; the open item stays, with the next
levers the partition's M6 pins and the bump array's alignment to the
partitions.

Placement and tree
------------------

.. code-block:: text

   Unit clusters: u_completion_status/ 2222 cells into 36.9 um square at (473.0, 207.6), 186.0 um moved on average
   Unit clusters: u_descriptor_dispatch/ 2993 cells into 55.6 um square at (425.5, 157.3), 237.2 um moved on average
   Port buffers: 4015 moved to their pins, 159.1 um on average
   setup after the resize step's repair: WNS -62.8 ps, TNS -15,283.4 ps
   Clock tree: u_engine_0/clk to u_engine_5/clk at 630.2 to 672.2 ps (WC; top-route-6: 600.2 to 608.2 ps)
   Clock tree: core_clk registers 1006.9 to 1097.0 ps, mean 1021.7 ps; partitions' registers 969.2 to 1011.2 ps (WC)
   Clock tree: mgmt_clk registers 677.5 to 728.9 ps, mean 693.5 ps (WC)
   Clock tree: 543 delay buffers
   setup repair: WNS -196.8 ps before, -134.5 ps after, worst engine_link[1].u_link_stage/u_read/u_beat_gate/u_cell/ENA
   hold repair: 12,576 failing endpoints; 11,320 buffers, WNS -61.6 ps, TNS -9,505.8 ps
                (top-route-6: 14,614 buffers, -98.7 ps, -36,743 ps)

With the hold buffer cells the tree stage's hold repair ends at -61.6 ps in
place of -98.7 ps, with 3,294 fewer buffers; the trial on top-route-6's
placement had reached -36.0 ps. The partitions' clock pins are now 42 ps
apart at WC (8 ps in top-route-6), and the tree's mean stands 55.6 ps later;
the tree stage does not balance the partitions' pins against each other, and
that is open.

Global route
------------

Ten congestion iterations, 9 minutes 36 seconds, left an overflow of 63
(62 on M6, 1 on M4), at the mouths of the channels between the north
partitions, at (550 to 552, 267) um and (562, 267) um, and two single tiles
in the spine; top-route-6 had none. M7 carries 0.69% of its capacity. The
detailed route was started on it, since the overflow stands in four places
and the router's repair works locally.

Detailed route
--------------

Six iterations, 2 hours 32 minutes 46 seconds, 37.3 GB at the peak, ended
with no violation: the first time a top's detailed route ends clean.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - top-route-6
     - 26,260
     - 5,858
     - 4,549
     - 428
     - 100
     - 19
   * - top-route-7
     - 23,725
     - 4,599
     - 3,397
     - 140
     - 9
     - 0

Signal wire 3,033,597 um, 768,919 vias.

Trials during the run
---------------------

- The partitions' clock pins. The tree stage run again on this run's
  placement in a work folder of its own (4 threads on CPUs 0 to 3, the run's
  own flow with a probe), which stopped after the pins' chains: before them
  the pins stood at 594.2 to 636.5 ps at WC, and one BUFx4 in front of
  engine 0's mux moved its pin by 44.8 ps and no other pin. The stage counts
  its chains at the nominal 18 ps a buffer, so the earliest pin took two
  buffers and ended latest, 42 ps after the earliest. With one buffer first
  in front of the earliest pin and the chains counted at the delay measured
  there (31.4 ps at engine 2's mux, no more buffers needed), the whole tree
  stage gave:

  .. list-table::
     :header-rows: 1

     * - Tree stage, WC
       - top-route-7
       - trial
     * - partitions' clock pins
       - 630.2 to 672.2 ps
       - 625.6 to 636.5 ps
     * - core tree registers, mean
       - 1006.9 to 1097.0 ps, 1021.7 ps
       - 975.4 to 1065.6 ps, 990.3 ps
     * - partitions' registers
       - 969.2 to 1011.2 ps
       - 964.6 to 975.5 ps
     * - setup after repair
       - -134.5 ps, TNS -10,898.0 ps
       - -124.6 ps, TNS -9,190.5 ps
     * - hold after repair
       - -61.6 ps, 11,320 buffers
       - -54.3 ps, 2,873 buffers

  The flow takes the measured step for the next run
  (``flow/copy_top/post_cts.tcl``); this run was already in its detailed
  route.
- A first try at more rounds of nominal chains moved every pin later round
  after round (707.1 to 735.8 ps after four), and was dropped.
