Top route 2: global route after the port move
=============================================

Global routing of top-cts-3 (``make copy_top-grt``, 6 threads), with the
congestion allowed and the repair after global routing skipped.

.. code-block:: text

   M5             4370766        561068           12.84%             0 /  3 / 1593
   M7             2808568         30407            1.08%             0 /  2 / 73
   Total         25222872       5202675           20.63%             4 /  9 / 7238
   [INFO GRT-0303] Global routing runtime = 00:33:16
   [ERROR GRT-0116] Global routing finished with congestion.

After ten congestion iterations 7,238 tiles stay overflowed (10,960 after
five). The stage then stopped in the stock script's incremental route after
power recovery, which does not pass ``-allow_congestion``; a hook now adds it
to the incremental routes, and the congestion iterations are cut to three.

.. list-table:: Overflowed tiles after five iterations, by 50 um square
   :header-rows: 1

   * - Place (um)
     - Tiles
   * - x 150 to 300, y 200 to 329 (over the north-west partition)
     - about 9,000
   * - x 350 to 550, y 250 (partition edges, horizontal)
     - about 700
   * - elsewhere
     - about 1,300

Moving the scan and register ports over the end columns took the overflow off
the middle north partition, but it came back over the north-west one. Among
the 40 nets named most often in those tiles, all that carry a hierarchical
name belong to the register port, and cells stand along the north edge in the
picture. We read this as the register port placed in the 5 um band between the
north partition row and the die edge, from where the only way east crosses the
partition, which has no horizontal layer for the top; the cell positions were
not listed to confirm it. Next: a placement blockage over the bands beside the
partitions, so that the register port stands in the end column or the spine.

A second try ran with the hook and three congestion iterations on 3 threads.
It left 24,713 overflowed tiles after 22 minutes of global routing, and the
stage then stopped on EST-0005 (``estimate_parasitics -global_routing`` found
no global route), after the incremental routes that the hook lets through:

.. code-block:: text

   Total         25222872       5089037           20.18%            42 / 11 / 24713
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

This was not followed up within the session. The top therefore has no routed
database, GDS, flat timing or sign-off run yet, and the global route stage as
committed stops there.

.. image:: copy_top_cts_3.png
