Engine route 6: the partition's hand-off laid out again on a slower machine
=========================================================================

The build machine was replaced once more, and the build folder with it. The
partition was laid out again from the committed files at commit 11c0f99,
with the flow, RTL and thread count of engine-route-4 and engine-route-5:
``make -f flow/Makefile final``, then ``eco`` and ``views``, eight threads
on CPUs 0 to 7, started at 22:27. This machine's cores (a 2.0 GHz Xeon, 15
of them) took each stage 2.1 to 2.4 times as long as engine-route-5's.

Every figure that the flow printed equals engine-route-5's (and so
engine-route-4's and engine-eco-6's):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (the same in engine-route-5)
     - Time (engine-route-5)
   * - floorplan
     - 203.904 x 100.980 um, 48.0% starting utilization
     - \-
   * - scan stitch
     - 10,424 flops in 24 chains of 434 to 435
     - \-
   * - clock tree
     - 41 clock nets over 50 ps, none after five rounds of the clock net
       pass (49.6 ps at the last, on the completion ingress's write clock)
     - 7 min 24 s (3 min 34 s)
   * - global route
     - WC setup +0.6 ps, hold +18.5 ps; BC hold +8.9 ps (flow's view);
       711 hold buffers
     - 16 min 32 s (6 min 55 s)
   * - detailed route
     - 23,538, 3,796, 2,985, 133, 5 and 0 violations over six iterations,
       22.0 GB at the router's peak
     - 2 h 23 min 36 s for the stage, 2 h 14 min in the router (58 min 12 s)
   * - ECO
     - before repair WC setup +7.7 ps, BC hold +1.4 ps; no leaf copied; 5
       new cells (2 of them hold buffers); every signal net (62,852) routed
       again from the global route: 23,722, 4,083, 2,837, 77, 7, 6, 6, 3
       and 0 violations, 23.6 GB at the peak; threshold swap of 2 cells to
       SLVT, WC setup +8.7 to +16.6 ps, BC hold +1.9 ps (flow's view)
     - 2 h 0 min 38 s in the router; the final report, the swap and the
       views followed, all three written by 04:17 (the make ended with status 0)

The partition's ECO is the hand-off that the top is built around
(``eco/6_final.odb``, the views in ``build/copy_engine/views``). The chain
map, ``make shift-capture``, the GDS comparison and the sign-off command
were not run on this layout: its flow figures equal engine-route-5's, whose
chain map was byte for byte the committed one, and engine-route-4's
sign-off figures stand for it on that strength, as for engine-route-5.

The top was not laid out again around it: the partition's rebuild ran from
22:27 to about 04:16, and the top's flow from synthesis to its final report
did not fit in the time left.
