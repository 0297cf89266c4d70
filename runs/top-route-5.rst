Top route 5: taps at the cut row ends, the grid beside the partitions, roomier squares
=====================================================================================

The top from synthesis through detailed routing and the final report
(``make copy_top-grt``, then ``make copy_top-route`` and ``make
copy_top-final``), 6 threads on CPUs 8 to 13, on the views of the
partition's hand-off (engine-eco-2) and ``ENGINE_CLOCK_LATENCY`` of 339 ps
(SS) and 209 ps (FF), as in top-route-4.

Changes against top-route-4
---------------------------

- Each row end that a band cuts gets a tap cell (132 added), so that the
  short row segments over the channels between two bands have taps
  (``flow/copy_top/band_blockages.tcl``; design review row 45).
- The partitions' grid halo is 0.54 um in place of 1.08 um, half the rows'
  halo (``flow/copy_top/pdn.tcl``). At 1.08 um the spine's M5 straps stopped
  one rail short of the row beside each partition: on the floorplan of
  top-route-4 a VDD strap at x 455 um ended at y 265.43 um, below the last
  row's VDD rail at 265.95 um. With the new halo it reaches 265.97 um, and at
  the south edge 108.25 um (design review row 50).
- The completion status and the descriptor dispatch are gathered into
  squares at density 0.35 in place of 0.5 (``COPY_TOP_UNIT_DENSITY``): 34.2
  and 44.1 um a side against 28.6 and 36.9 um.
- The clock muxes and gates are kept from the repair after the tree
  (``setDoNotTouch``).
- Detailed routing runs six iterations in place of four.

Placement
---------

.. code-block:: text

   Band blockages: 6 bands closed, 325 tap cells in them removed, 66 rows cut at their edges, 132 tap cells added at the cut ends
   Unit clusters: u_completion_status/ 2222 cells into 34.2 um square at (473.0, 206.2), 187.5 um moved on average
   Unit clusters: u_descriptor_dispatch/ 2993 cells into 44.1 um square at (425.5, 163.1), 231.4 um moved on average

Setup at SS after placement, functional constraints, placement parasitics
(``flow/copy_top/placed_timing.tcl``): WNS -60.9 ps, TNS -15,218.5 ps, 699
failing endpoints (top-route-4: -59.9 ps, -15,244 ps, 708). The worst 200
endpoints are, as before, the link stages to the fabric write ports (119 of
them from engine 4's), the dispatch, and the register port.

A first try also gave the write and header stages of engines 0 to 3 regions
of their own in their halves of the spine, 38% of the way from the east edge
to their partitions' write and header pins (x 667 and 749 um), as the read
stages have on the west side, to shorten engine 0's write valid to its entry
gate (-219.5 ps under sign-off in top-signoff-2). Before the placement's
setup repair it read WNS -248.5 ps and TNS -109,315 ps (-111.1 ps and
-34,221 ps without the regions), and the repair held at -177 to -277 ps on
the fabric write data ports: the stage's entry words pass a select to the
ports within the 450 ps output budget, and the extra 150 to 230 um of wire
took more than the shorter input side gave back. The regions were taken out
and placement run again; the try is not in the flow.

Clock tree
----------

.. code-block:: text

   Clock tree: core_clk registers 803.0 to 953.5 ps, mean 878.2 ps; partitions' registers 844.1 to 876.7 ps (WC)
   Clock tree: mgmt_clk registers 598.7 to 796.4 ps, mean 768.6 ps; partitions' registers 844.1 to 876.7 ps (WC)
   Clock tree: core_clk registers 514.3 to 635.8 ps, mean 566.4 ps; partitions' registers 523.1 to 542.2 ps (BC)
   repair_design: 36 slew violations, 54 buffers in 36 nets
   Clock cells: 89 clock mux and gate cells held through the timing repair
   setup repair final: WNS -104.8 ps, TNS -26,446 ps, worst engine_link[4].u_link_stage/u_read/u_beat_gate/u_cell/ENA
   hold repair: 12,260 failing endpoints; final 13,064 buffers, WNS -94.7 ps, TNS -39,126 ps,
                worst u_descriptor_dispatch/u_queue/read_binary[1]/SI

The hook found 89 clock muxes and gates where the design has 88: the tree
builder had already copied the management clock's mux
(``clone_1_u_clock_control/u_mgmt_mux/u_cell``, net
``clonenet_1_mgmt_clock``, 28 sinks) before the repair ran. The copy comes
from the tree builder's clock gater cloning, which copies a gater whose loads
stand in clusters far apart and skips a gater that is fixed in place; it is
not the repair's gate cloning, as design review row 49 had supposed. The
copy's registers (the register port's write data, address and read data)
come about 70 ps before the rest of the management tree at SS, which is the
low end of the 598.7 to 796.4 ps above.

A trial of the tree stage alone on this placement, with the eight clock muxes
fixed in place before the tree builder runs (scratch work folder, CPUs 0 to
5), made no copy: the management clock's registers form one net of 225
sinks, and they spread 609.9 to 697.5 ps at SS (87.6 ps, against 197.7 ps).
The core tree spread 898.2 to 1,048.7 ps there, as here.

Read on that trial's tree, 98% of the top's 11,670 core-clock registers
arrived within 50 ps of each other at SS (placement parasitics), and the
spread came from a few leaf buffers: 81 registers on 12 leaves more than
20 ps before the median, the earliest leaf 60 ps before it, and 34 registers
more than 35 ps after it. A second trial added a step after the gated
branches: each leaf buffer of the core and management trees whose registers'
mean comes more than half a buffer before its tree's median gets up to six
delay buffers in front of its input, in two rounds. It inserted 208 buffers
on the core tree's leaves and 57 on the management tree's (281 delay buffers
in all, with the gates' and roots'):

.. code-block:: text

   Clock tree: core_clk registers 954.4 to 1042.9 ps, mean 979.0 ps; partitions' registers 938.7 to 964.8 ps (WC)
   Clock tree: mgmt_clk registers 659.3 to 711.4 ps, mean 669.2 ps; partitions' registers 938.7 to 964.8 ps (WC)
   Clock tree: core_clk registers 607.1 to 683.6 ps, mean 626.9 ps; partitions' registers 578.8 to 596.9 ps (BC)
   setup repair final: WNS -114.0 ps, TNS -17,992 ps; hold: 12,419 failing endpoints, 14,311 buffers, WNS -87.8 ps

The core tree's registers spread 88.5 ps at SS in place of 150.5 ps, and
104.2 ps with the partitions' registers. The late leaves are left as they
are. Both changes are in the tree stage's hooks from the next top run on;
this run keeps the copy and the unbalanced leaves.

Global route
------------

Ten congestion iterations in 10 minutes 41 seconds, 5.2 GB: no overflow on
any layer (top-route-4: none, in 17 minutes).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             5749799       1836840           31.95%             0 /  0 /  0
   M3             7315941       1383799           18.91%             0 /  0 /  0
   M4             5616535       1086706           19.35%             0 /  0 /  0
   M5             5403752        507781            9.40%             0 /  0 /  0
   M6             3661274        491877           13.43%             0 /  0 /  0
   M7             3476377         49561            1.43%             0 /  0 /  0
   Total wirelength: 3209063 um

Detailed route
--------------

Six iterations, 2 hours 12 minutes for the stage, 33.9 GB at the peak:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
     - top-route-4
   * - 0
     - 19,723
     - 40
     - 28,500
   * - 1
     - 6,185
     - 51
     - 6,965
   * - 2
     - 4,797
     - 18
     - 5,906
   * - 3
     - 885
     - 11
     - 1,830 (last)
   * - 4
     - 581
     - 4
     - \-
   * - 5
     - 488
     - 2
     - \-

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M7
   CutSpcTbl            0      0      0     22      0     10      0      1      0
   EOL                 15      0     17      0     11      0      0      0      0
   Metal Spacing       16      0     27      0      4      0      1      0      0
   Recheck             18      0     13      0      1      0      0      0      0
   Short               74      7     38      0     18      0      5      0      1
   eolKeepOut          78      0     69      0     42      0      6      0      0
   Total wire length = 3058020 um

The route's report lists 494 markers: 493 of them stand in the descriptor
dispatch's square (x 400 to 425 um, y 125 to 175 um), 610 of their 988
net names are the dispatch's (its queue's entry words, select and read data,
``desc_data``), and one stands at (450, 200) um. The completion status's
square, which had most of the rest in top-route-4, is clean at 0.35. The
dispatch's queue holds four 268-bit entries behind a 4:1 select whose output
fans out to six engines, so its square needs less density still than the
status's.

.. image:: copy_top_routed_5.png

Final report
------------

The final stage (``make copy_top-final``) wrote the filled database, SPEF,
netlist and the merged GDS (with the partition's hand-off, engine-eco-2) in
19 minutes. Its drop analysis reads 2.12% (13.4 mV) worst on VDD and 2.10% on
VSS, 0.49% on average, against 22.41% and 2.01% on top-route-4's final
report.
