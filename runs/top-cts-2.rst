Top clock tree 2
================

The top's second clock tree run, on the RTL at the last register-port change,
``make copy_top-cts``, 6 threads (CPUs 8 to 13), with the partition views of
engine-route-1. Changes against top-cts-1 and top-route-1:

- the scan ports and the register port stand on the north edge over the end
  columns; only the clocks, resets and test controls stay at its centre
  (design review row 35);
- the read stages of engines 2 to 5 left to placement, out of the west column
  (row 36);
- each partition's root-gate enable cone (its OR gate, ``gate_open`` and the
  reset-hold register) placed in a row beside the gate (row 36);
- the management tree delayed behind its mux to the core tree's register
  mean, measured on the functional clocks (row 37).

Placement
---------

Setup after the placement's repair, slow corner, placement parasitics:

.. code-block:: text

       final | 38 | 746 | 35 | 1 | 37 | +0.0% | -177.540 | -21790.2 | -52632.2 | 1348 | fab_rd_ready[4]

Left to placement, the read stages went beside their partitions, so the paths
from the read pins on the west edge crossed the die before the stage instead:
``fab_rd_data`` to the stage missed by up to 367 ps (687 endpoints), at the
tree's balanced database (4_1_balanced, slow corner, own path scan).

Tree
----

.. code-block:: text

   Clock tree: core_clk registers 777.5 to 1029.3 ps, mean 929.3 ps; partitions' registers 910.7 to 942.4 ps (WC)
   Clock tree: mgmt_clk registers 988.6 to 1045.8 ps, mean 1013.0 ps; partitions' registers 910.7 to 942.4 ps (WC)

The management tree was brought to the core tree on the functional clocks'
arrivals. In shift mode both trees take ``shift_clk_0`` from the divider, over
different wires to their muxes, and there the management registers came about
490 ps after the core registers' (1,450 against 960 ps at the slow corner on
the hold path of a status queue pointer synchronizer). The hold repair then
stopped at its buffer limit:

.. code-block:: text

       final | 0 | 14486 | 0 | +0.8% | -616.114 | -335973.719 | u_descriptor_dispatch/u_queue/entry[3].word[39]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The registers behind the top's own clock gates spread widely against the
ungated ones: the read stage of engine 5 came at 778 ps against an ungated mean
of about 940 ps, and its path to a status slot missed hold by 185 ps.

Changes for the next run (top-cts-3)
------------------------------------

- the read stages of engines 2 to 5 each in a region of their own in their
  half of the spine, 38% of the way from the west edge to the partition's read
  pins;
- the management tree balanced on ``shift_clk_0``'s arrival at both trees'
  registers, three quarters of the remaining gap a round;
- each top clock gate whose registers come early gets a delay chain in front
  of its clock pin, in two rounds;
- the partitions' latency taken from engine-route-2 (339 ps at SS, 209 ps at
  FF).
