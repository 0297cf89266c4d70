Top stitch trial 1: chains by clock tree on a trial placement
=============================================================

A trial of the top's scan stitch by clock tree (``SCAN_CHAINS_BY_TREE``) and
of the tree stage's clock net pass with ``keep_helpful``, on the current RTL,
while the partition was being laid out again (engine-route-5). The top was
built with early partition views of the partition's floorplan (``make -f
flow/copy_top.mk copy_top-early-views``, then ``copy_top-cts``, both with
``COPY_TOP_WORK`` outside the build folder, seven threads on CPUs 8 to 14).
No figure of this trial stands for a layout: its views have no clock tree
inside the partition.

Stitch
------

The placement's flops trace to two roots: ``u_clock_control/u_core_mux``
(13,545 flops) and ``u_clock_control/u_mgmt_mux`` (1,522). A first version
gave each tree chains of its own, in proportion to its flops: 31 chains of
437 and 4 of 380, the longest 15% over the shortest, outside the 10% chain
balance. It was stopped after the stitch, and the stitch changed to keep the
strips and run each tree's flops of a strip as a loop of their own:

.. code-block:: text

   Scan stitch: clock tree u_clock_control/u_core_mux/u_cell, 13545 flops
   Scan stitch: clock tree u_clock_control/u_mgmt_mux/u_cell, 1522 flops
   Scan stitch: 8 hops from one clock tree to another
   Scan stitch: 15067 flops in 35 chains of 430 to 431, 35 ties removed

A probe (a scratch script, not kept) read the same placement: the strip
order that top-route-12 used would have made 552 hops from one tree to the
other in its 35 chains, and the stitched database has 8 scan inputs driven
by a flop of the other tree.

Tree stage
----------

The early views' clock pins carry no tree, and the pass read 18,594.3 ps of
slew on ``engine_clock[4]`` in its first round; the balancing then read the
partitions' registers at 2,755.5 ps at WC. The stage was stopped there. The
pass with ``keep_helpful`` ran through and took two halfway buffers out again
(their nets left at 83.5 and 76.4 ps, over the 55 ps target); with these
views that shows the code path runs, not what it does on the layout.
