RTL freeze
==========

The RTL is frozen at the commit "Keep statuses waiting ahead of the queue
through a management reset; fix the bench's reset faults; add the chain map,
scan shift and four-state reset simulations". Every later change to ``rtl/``
must name the report, review row or failing test that calls for it.

The last changes before the freeze, each tied to its cause:

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - Status slot per engine in ``completion_status``, take returned from a
       register
     - top-place-2, status path at -441.5 ps after placement (design review
       row 31)
   * - Status register of the link stage and the slot cleared by a core reset
       only
     - ``mgmt_reset`` failing with the status queue full at the reset (bench-3,
       design review row 32)

At the freeze, under ``signoff run signoff/copy_top.toml --only
lock,design,bench,coverage,mutants`` (bench-4):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, eleven runs
     - pass, ``link_beats_per_cycle`` 0.9997
   * - Coverage
     - 100% of lines (1,300) and 100% of branches (510), with two reasoned
       exclusions in ``source_realigner``
   * - Mutants
     - 28 of 30 caught (bar 26), 19 of 20 in control logic (bar 14)

Coverage runs in the landing checks from the freeze on, together with the
mutants.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - Descriptor staging registers and ``STATUS_DETAIL`` reset to 0 in
       ``register_port``
     - gate-level ``idle`` runs from random starts read random values after
       reset (engine-route-1, design review row 38)
   * - Link stage assertions disabled while ``scan_en`` is high
     - the ``shift`` run fails on the partition's final netlist, where the
       partition's outputs carry chain data (design review row 39)
   * - The partition's assertions (every unit with one) disabled while
       ``scan_en`` is high
     - the ``shift`` run fails on the top's final netlist, where the
       partitions run as RTL beside link-stage flops that shift chain data
       into them (top-signoff-1, design review row 46; gatesim-shift-1)
   * - Write link stage: each entry's clock gate enable from a registered
       load select (the write pointer while the FIFO has room), and an
       output register on the ``fab_wr_`` pins loaded from the FIFO's head,
       with the credit returned on that move. Header link stage: the same
       registered enables. Header arbiter: an output register on the
       ``fab_hdr_`` pins loaded from the last column's head. Both output
       registers hold through a multiplexer: behind a clock gate their
       enable, which comes from ``fab_wr_ready`` or ``fab_hdr_ready``, missed
       the gate's early clock by up to 556 ps at the tree stage
       (top-route-8, first tree stage)
     - top setup at SS -342.7 ps on engine 0's header valid into its east
       stage's entry gate enable, and output setup -92.3 ps on engine 4's
       ``fab_wr_data`` through the stage's read multiplexer (top-signoff-9,
       design review rows 48, 51, A2 and A3). A beat now reaches the
       ``fab_wr_`` pins two cycles after the engine sends it, one more than
       before; the credit loop stays at four cycles
   * - Read link stage: the beat register loads every cycle, without its
       clock gate, whose enable came from ``fab_rd_valid``
     - top setup at WC -252.0 ps at global route on engine 4's read beat
       gate enable, the port's 400 ps budget carrying the gate's check
       against its early clock (top-route-9, fourth run). The engine reads
       the beat only with ``rd_valid``, so its pins see the same beats; the
       latency is unchanged
   * - Write builder: a write credit returns when ``fab_wr_`` takes the beat
       (five credits, the loop five cycles), and a descriptor is done only
       once the beats still out at its last one have been taken and its last
       write header has left the header link (descriptor control counts the
       header credits down to it). Header arbiter: each engine's headers
       between its link stage and the port are counted, and the link stage
       takes the engine's status only while that count is 0
     - a status, and the engine's busy bit, were released while the
       descriptor's last write beats or write header were still in the block,
       so a core reset after Stopping the engines could withdraw a header
       whose payload the switch had taken (bench-7, ``link_stall`` and the
       status checks in every run)
   * - Source realigner: the protection information step goes alone when the
       next beat has not arrived, instead of waiting for it to take the next
       sector's first chunk in the same step
     - check operations hung a switch that keeps PCIe order, or holds a write
       header until its payload is in, when a burst ended in a sector's last
       data beat or its PI and that PI ended 1 to 31 bytes before a 512-byte
       read boundary: the step waited for a beat of a read that the header
       order rule issues only after the burst's header (bench-7,
       ``header_order``)
   * - Register port: a W1C of ``reset_seen`` served in the cycle the queues
       come back after a reset leaves the bit set, and ``reg_rdata`` resets
       with ``reg_ack``
     - a W1C withheld by a core reset, or held through a management reset,
       cleared the report of the reset that dropped the queue; ``reg_rdata``
       showed read data without ``reg_ack`` after a management reset's third
       edge (bench-7, the three reset runs)
