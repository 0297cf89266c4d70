Top place 3: status slots
=========================

The top placed again on the routed partition's views (engine-route-1), with
the status slots in ``completion_status`` (design review row 31), its own 31
chains stitched by location and the partitions' clock muxes and root gates
beside their clock pins.

Diagnosis from top-place-2: the status path ran from the link stages through
the round-robin pick and the data mux into the queue entries in one cycle,
with the take returning to the link stage in the same cycle. With a slot per
engine, the link stages' wires end in a register, and the pick and the queue
write read only local registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2
     - top-place-3
   * - WNS (ps)
     - -441.5
     - -70.8
   * - TNS (ps)
     - -89,409
     - -987.6
   * - Failing endpoints
     - 813
     - 153
   * - Flops
     - 12,925
     - 13,195
   * - Standard cells without taps
     - 50,695
     - 51,790

Scan stitch: 13,191 flops in 31 chains of 425 to 426, 31 ties removed. Scan
replace left the four flops of the shift clock divider and its ``test_mode``
synchronizer off the chains.

Remaining families after placement (worst first):

- read link of engine 5 to the partition, -70.8 ps (37 endpoints). The read
  link stages stand in the west end column, and engine 5 is the farthest
  partition; about 600 ps of the path is buffered wire at the placement's
  wire estimate.
- write link to ``fab_wr_data`` and ``fab_wr_be``, against the port budget.

The path groups named ``u_descriptor_dispatch``, ``u_register_port`` and
``u_completion_status`` among the 200 worst endpoints pass. Not done in this
run: hold, which comes with the clock tree.

.. image:: copy_top_placed_3.png
