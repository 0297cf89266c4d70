Top route 1: global route congestion over the middle north partition
====================================================================

``make copy_top-grt`` on top-cts-1, 4 threads. The stock global route (30
congestion iterations) was stopped after 8 iterations with about 10,800
overflowed tiles. The route was then run with the congestion allowed and 10
iterations, to get to detailed routing and see where it fails.

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:net18100
           comment: capacity:0 usage:1 overflow:1
           bbox = (564.8700, 225.1500) - (565.4400, 225.7200) on Layer -

.. list-table:: Overflowed tiles by place, congestion report after 5 iterations
   :header-rows: 1

   * - Place (um)
     - Tiles
   * - x 350 to 550, y 200 to 329, vertical
     - about 7,900
   * - x 400 to 600, y 200 to 250, horizontal (partition edges)
     - about 900
   * - elsewhere
     - about 2,000

The overflow sits over the middle north partition, between the centre of the
north edge, where the test and register ports are, and the spine. Over a
partition the top has M7 alone (vertical, a third of it taken by the grid),
and the 350 scan nets and the register port's nets cross there. After 10
iterations 10,544 tiles were still overflowed. The repair that follows global
routing then went through 26,000 of 76,000 nets in 50 minutes, so the run was
stopped.

Fix for the next run (design review row 35): move the test and register ports
from the middle of the north edge to the spine's ends, or route the top over
the partitions on M8. Not done: detailed route, GDS and sign-off of the top.
