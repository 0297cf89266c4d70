Top clock tree 1
================

The top's clock tree on its third placement, rebuilt on the RTL at the freeze (before the register port's reset change)
(placement WNS -8.5 ps after the placement's repair, 72 endpoints), with the
routed partition's views (engine-route-1). ``make copy_top-cts``, 4 threads,
12 min 42 s.

Tree
----

Three trials decided the setup:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - stock tree builder
     - crashed with a segmentation fault while cloning clock gaters on the
       shift clock nets, which repair had already buffered. The shift clocks
       are now deleted for the tree builder and created again afterwards.
   * - stock tree
     - top registers 759 to 937 ps at SS, 178 ps apart before any balancing
   * - ``-balance_levels``
     - top registers 662 to 750 ps, 88 ps apart; kept

After the tree, a hook places one delay buffer per 18 ps in front of each
partition's clock mux to bring the clock pins together, then delays the
core tree's root until the top registers' mean meets the partitions'
registers (pin arrival plus the partition's own 318 ps at SS, 196 ps at FF).

.. list-table:: After balancing, placement parasitics
   :header-rows: 1

   * - Corner
     - Top core-clock registers
     - Partitions' registers (pin plus own latency)
     - Management-clock registers
   * - SS
     - 758.4 to 865.3 ps, mean 812.3
     - 797.8 to 823.9 ps
     - 365.6 to 436.1 ps
   * - FF
     - 485.1 to 565.6 ps, mean 516.3
     - 495.0 to 502.5 ps
     - 210.8 to 268.1 ps

Across the hierarchy the core-clock registers then span about 107 ps at SS
(the partition's own spread of 48 ps included), against 100 ps.

A first version timed both modes after the tree through generated clocks on
each mux output. Paths between the top and a partition then crossed clocks
and got no reconvergence credit, about 150 ps of pessimism on the shared
trunk; the clocks now pass the muxes under their own names, in two physically
exclusive groups.

Repair
------

.. code-block:: text

   [INFO RSZ-0094] Found 2645 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 529 out of 2645 (20.00%) violating endpoints...
       final | ... | -253.487 | -140590.5 | ... | 2459 | u_clock_control/engine\[2\].u_root_gate/u_cell/ENA
   [INFO RSZ-0046] Found 14985 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10585 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final | ... | -830.344 | ... | u_completion_status/slot_data[20]$_DFFE_PP_/SI

Two causes stand out (design review rows 36 and 37). The worst setup
endpoints are clock gate enables: a partition's root gate sits at its clock
pin, where the clock comes about 320 ps before the registers inside, while
its enable register is clocked at the top's register latency. The hold misses
are shift paths between the management tree (about 400 ps) and the core tree
(about 800 ps), which the chains join and which both carry ``shift_clk_0`` in
shift mode.

Not done: a sign-off timing run of this database, since it is not routed.
