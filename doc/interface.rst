Copy engine block interface
===========================

``copy_top`` has three kinds of traffic. Software posts descriptors and reads
statuses through a 32-bit register port on ``mgmt_clk``. Each engine reads its
source through its own fabric read link and writes its destination through its
own write link, and all engines share one request header port, all on
``core_clk``. Test pins drive scan. This document gives every port, register
and rule that a testbench needs. The function behind them (operations, PI,
CRC, error outcomes) is in the specification.

Top ports
---------

``ENGINES`` is 6. A per-engine signal is one packed vector with engine e in
bits ``[e*W +: W]``, where W is the width given below. Byte i of a 256-bit beat
is bits ``[8i+7:8i]``, and on every fabric link lane i holds the byte whose
address bits [4:0] equal i. Budgets are input and output delays outside the
block, from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 20 6 11 11 12 40

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``fab_rd_valid``
     - in
     - ENGINES
     - ``core_clk``
     - 400 ps
     - completion beat offered to engine e
   * - ``fab_rd_ready``
     - out
     - ENGINES
     - ``core_clk``
     - 450 ps
     - engine e takes the beat; low only while engine e is in reset
   * - ``fab_rd_data``
     - in
     - ENGINES*256
     - ``core_clk``
     - 400 ps
     - completion data at address lanes
   * - ``fab_rd_be``
     - in
     - ENGINES*32
     - ``core_clk``
     - 400 ps
     - bytes carried, one contiguous run
   * - ``fab_rd_tag``
     - in
     - ENGINES*5
     - ``core_clk``
     - 400 ps
     - tag of the read this beat belongs to
   * - ``fab_rd_last``
     - in
     - ENGINES
     - ``core_clk``
     - 400 ps
     - beat carries the read's final byte, or is an error completion
   * - ``fab_rd_error``
     - in
     - ENGINES
     - ``core_clk``
     - 400 ps
     - error completion: the read failed
   * - ``fab_wr_valid``
     - out
     - ENGINES
     - ``core_clk``
     - 450 ps
     - write payload beat offered by engine e
   * - ``fab_wr_ready``
     - in
     - ENGINES
     - ``core_clk``
     - 400 ps
     - switch takes the beat
   * - ``fab_wr_data``
     - out
     - ENGINES*256
     - ``core_clk``
     - 450 ps
     - payload at destination address lanes
   * - ``fab_wr_be``
     - out
     - ENGINES*32
     - ``core_clk``
     - 450 ps
     - bytes to write
   * - ``fab_wr_last``
     - out
     - ENGINES
     - ``core_clk``
     - 450 ps
     - final beat of a burst
   * - ``fab_hdr_valid``
     - out
     - 1
     - ``core_clk``
     - 450 ps
     - request header offered
   * - ``fab_hdr_ready``
     - in
     - 1
     - ``core_clk``
     - 400 ps
     - switch takes the header
   * - ``fab_hdr_write``
     - out
     - 1
     - ``core_clk``
     - 450 ps
     - 1 for a write, 0 for a read
   * - ``fab_hdr_engine``
     - out
     - 3
     - ``core_clk``
     - 450 ps
     - engine that sent the header, 0 to 5
   * - ``fab_hdr_tag``
     - out
     - 5
     - ``core_clk``
     - 450 ps
     - read tag, 0 on writes
   * - ``fab_hdr_address``
     - out
     - 64
     - ``core_clk``
     - 450 ps
     - byte address of the first byte
   * - ``fab_hdr_length``
     - out
     - 13
     - ``core_clk``
     - 450 ps
     - length in bytes, 1 to 512 for reads, 1 to 4,096 for writes
   * - ``reg_req``
     - in
     - 1
     - ``mgmt_clk``
     - 1.6 ns
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``mgmt_clk``
     - 1.6 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``mgmt_clk``
     - 1.6 ns
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``mgmt_clk``
     - 1.6 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``mgmt_clk``
     - 1.6 ns
     - request done, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``mgmt_clk``
     - 1.6 ns
     - read data, valid in the ``reg_ack`` cycle of a read
   * - ``core_clk``
     - in
     - 1
     -
     - period 888.8 ps
     - core clock
   * - ``mgmt_clk``
     - in
     - 1
     -
     - period 4 ns
     - management clock, asynchronous to ``core_clk``
   * - ``test_clk``
     - in
     - 1
     -
     - period 1.25 ns
     - test clock, divided into the four shift clocks
   * - ``core_rst_n``
     - in
     - 1
     - none
     - 16 ns low
     - core reset, asynchronous, active low
   * - ``mgmt_rst_n``
     - in
     - 1
     - none
     - 16 ns low
     - management reset, asynchronous, active low
   * - ``test_mode``
     - in
     - 1
     - none
     - static
     - 1 selects the shift clocks
   * - ``scan_en``
     - in
     - 1
     - none
     - static
     - 1 shifts the chains
   * - ``scan_in``
     - in
     - SCAN_PORTS
     - chain's ``shift_clk_k``
     - 40% of 5 ns
     - chain inputs
   * - ``scan_out``
     - out
     - SCAN_PORTS
     - chain's ``shift_clk_k``
     - 40% of 5 ns
     - chain outputs

``SCAN_PORTS`` is 6 * 24 + 35 = 179. Bits ``[e*24 +: 24]`` are engine e's 24
chains, on its phase group's shift clock, and bits ``[144 +: 35]`` are the
top's chains, on ``shift_clk_0``. The chain and phase-group map generated from
the layout gives each chain's length.
``test_mode`` and ``scan_en`` are 0 in functional use and 1 while shifting, and
change only with the clocks of the block quiet.

Every ``valid`` on the block's outputs, once high, stays high with its beat or
header unchanged until the switch takes it, except when a core reset withdraws
it.

Register port
-------------

Protocol
~~~~~~~~

- The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
  and holds them stable until the cycle in which ``reg_ack`` is high.
- ``reg_ack`` is high for exactly one cycle per request, with ``reg_rdata``
  valid in that cycle for a read. In every other cycle, and in the ``reg_ack``
  cycle of a write, ``reg_rdata`` is 0.
- The host may present the next request in the cycle after ``reg_ack``, and
  ``reg_req`` may stay high.
- The port registers its inputs, so ``reg_ack`` comes at least two cycles after
  ``reg_req`` rises, and the port ignores the inputs it samples at its own
  ``ack`` edge.
- ``reg_ack`` comes within 8 ``mgmt_clk`` cycles of the request, except while
  it is withheld during a reset (see Resets).
- Unmapped addresses read 0 and ignore writes, with ``ack``. Writes to read-only
  registers are ignored, and ``DESC_POST`` reads 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``IDENTITY``
     - RO
     - 0x434F5059
     - ASCII "COPY"
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000003F
     - [5:0] engine enable mask, bit e for engine e. Dispatch goes only to
       enabled engines.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x00040001
     - [0] ``reset_seen``, W1C. [1] ``post_refused``, W1C. [13:8] engine busy,
       bit 8+e for engine e, high until the last write header and beat of the
       engine's descriptors have been taken at ``fab_hdr_`` and ``fab_wr_``. [20:16] descriptor queue free entries. [28:24]
       statuses waiting.
   * - 0x010
     - ``DESC_SOURCE_LOW``
     - RW
     - 0
     - ``source``\ [31:0]
   * - 0x014
     - ``DESC_SOURCE_HIGH``
     - RW
     - 0
     - ``source``\ [63:32]
   * - 0x018
     - ``DESC_DESTINATION_LOW``
     - RW
     - 0
     - ``destination``\ [31:0]
   * - 0x01C
     - ``DESC_DESTINATION_HIGH``
     - RW
     - 0
     - ``destination``\ [63:32]
   * - 0x020
     - ``DESC_SECTORS``
     - RW
     - 0
     - [15:0] ``sector_count``
   * - 0x024
     - ``DESC_CONTROL``
     - RW
     - 0
     - [1:0] ``operation``, [2] ``pi_format``, [3] ``sector_size``, [15:8]
       ``id``, [31:16] ``application_tag``
   * - 0x028
     - ``DESC_REFERENCE_LOW``
     - RW
     - 0
     - ``reference_tag``\ [31:0]
   * - 0x02C
     - ``DESC_REFERENCE_HIGH``
     - RW
     - 0
     - [15:0] ``reference_tag``\ [47:32]
   * - 0x030
     - ``DESC_REMAP_LOW``
     - RW
     - 0
     - ``remap_tag``\ [31:0]
   * - 0x034
     - ``DESC_REMAP_HIGH``
     - RW
     - 0
     - [15:0] ``remap_tag``\ [47:32]
   * - 0x040
     - ``DESC_POST``
     - WO
     -
     - any write queues the staged descriptor
   * - 0x050
     - ``STATUS_POP``
     - RO, read pops
     - 0
     - [31] valid, [26:24] engine, [18:16] code, [7:0] ``id``
   * - 0x054
     - ``STATUS_DETAIL``
     - RO
     - 0
     - detail of the status last popped with valid = 1

Unlisted bits read 0 and ignore writes. ``reset_seen`` is set by every reset
of either domain, so it reads 1 after power-up. The ``STATUS`` reset value
shows an empty queue (4 free entries).

Descriptor
~~~~~~~~~~

A write to ``DESC_POST`` copies the ``DESC_*`` registers into the descriptor
queue (four entries, ``mgmt_clk`` to ``core_clk``). Later writes to them do not
change a queued descriptor. A descriptor keeps its entry until an engine takes
it, so up to four descriptors wait that no engine holds.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Register bits
     - Values
   * - ``id``
     - ``DESC_CONTROL``\ [15:8]
     - returned in the status
   * - ``operation``
     - ``DESC_CONTROL``\ [1:0]
     - 0 insert, 1 check and strip, 2 check and pass, 3 check and remap
   * - ``pi_format``
     - ``DESC_CONTROL``\ [2]
     - 0 8-byte T10-DIF (CRC-16), 1 16-byte NVMe (CRC-64)
   * - ``sector_size``
     - ``DESC_CONTROL``\ [3]
     - 0 512 bytes, 1 4,096 bytes
   * - ``sector_count``
     - ``DESC_SECTORS``\ [15:0]
     - 1 to 65535. 0 is refused.
   * - ``source``, ``destination``
     - 64 bits each
     - any byte address. A range that wraps past 2^64 is outside the
       specification.
   * - ``application_tag``
     - ``DESC_CONTROL``\ [31:16]
     - 16 bits
   * - ``reference_tag``, ``remap_tag``
     - 48 bits each
     - 8-byte PI uses the low 32 bits

The post is refused, with ``post_refused`` set and nothing queued, when the
queue is full or ``sector_count`` is 0. It still gets ``ack``.

Status
~~~~~~

The status queue holds eight entries (``core_clk`` to ``mgmt_clk``). Ahead of
it, each engine has a one-status slot in the core domain, which takes the status
from the engine's link stage and returns the take a cycle later. The queue
takes one status a cycle from the slots, round robin. An engine that finishes
while the queue is full keeps its status in its slot and link stage until there
is room.
The codes are 0 for success (detail 0), 1 for a fabric error (detail = source
byte offset), and 2, 3 and 4 for a failed guard, application tag and reference
tag (detail = sector index). The specification, section Errors, gives the
destination bytes written for each.

A read of ``STATUS_POP`` pops the oldest status. When none waits it returns
valid = 0 and every other field 0, pops nothing and leaves ``STATUS_DETAIL``
unchanged. Read ``STATUS_DETAIL`` after the pop whose detail is wanted.

``STATUS``\ [13:8], [20:16] and [28:24] are synchronized from the core and lag
it by up to four ``mgmt_clk`` cycles. The lag only ever understates free
entries and waiting statuses, so a post made with a free entry shown is never
refused for a full queue, and a pop made with a status shown returns it.

Fabric read link
----------------

Read requests
~~~~~~~~~~~~~

A read header has ``fab_hdr_write`` = 0, the engine, a tag, the source address
of its first byte and its length.

- A read is at most 512 bytes and never crosses a 4 KB boundary. A
  descriptor's source is split at 512-byte aligned addresses, so every read but
  a descriptor's last ends on a 512-byte boundary.
- Tags are per engine (0 to 31). An engine issues a read on a tag only after
  the previous read on that tag has ended at ``fab_rd_``.
- An engine has at most 32 reads outstanding, and at most 8 KB of requested
  read data not yet returned. The lengths of its reads not yet ended can total
  a little more, because the drain frees a read's beats before its last
  completion.

Completions
~~~~~~~~~~~

Engine e's completions come on its own ``fab_rd_`` slice, and a beat transfers
when ``fab_rd_valid[e]`` and ``fab_rd_ready[e]`` are both high.

- A beat carries bytes of one 32-byte aligned address beat, at their address
  lanes. ``fab_rd_be`` is a single contiguous, non-zero run that starts at the
  lane of the read's next byte. The block places a beat by its tag alone, so
  this rule is what identifies its bytes.
- The bytes of one tag arrive in increasing address order, without gaps or
  repeats. A read may be split into any number of completions, and a
  completion may end at any byte.
- ``fab_rd_last`` marks the beat that carries the read's final byte.
- Across tags the order is free, beat by beat.
- An error completion is one beat with ``fab_rd_error`` = 1 and
  ``fab_rd_last`` = 1. Data and ``be`` are ignored. It may come after any number
  of the read's data beats, but not after its ``last`` beat, and it ends the
  read.
- A beat for a tag with no read outstanding breaks this interface. The RTL
  flags it with an assertion.
- ``fab_rd_ready[e]`` is high except while engine e is in reset. The block
  takes one beat a cycle on every engine without limit.
- Full rate needs a round trip of at most 229 ``core_clk`` cycles from a read
  header taken at ``fab_hdr_`` to its first completion beat taken at
  ``fab_rd_``. The figure assumes that each read's beats follow its first one
  back to back. When completions of several tags interleave, the cycles over
  which a read's beats are spread add to the round trip. A longer round trip
  lowers throughput and changes nothing else.

Write link
----------

- A write burst leaves on its engine's ``fab_wr_`` slice as the 32-byte address
  beats it touches, in address order, with the data at destination address
  lanes and ``fab_wr_be`` marking the bytes to write. ``fab_wr_last`` marks the
  burst's final beat.
- No burst crosses a 4 KB destination boundary or exceeds 4,096 bytes.
- An engine's bursts leave in the order of its write headers on the header
  port. A burst's beats may come before its header, by several bursts while
  the header port is stalled.
- An aborted burst keeps its announced beat count. Its beats after the abort
  have ``fab_wr_be`` = 0, and its final beat has ``fab_wr_last``.
- The switch may hold ``fab_wr_ready`` low at any time, for instance until it
  has taken the burst's header. It may instead hold the header until it has the
  payload, but it must not wait for both.
- Every ``fab_wr_`` output comes straight from a flop beside its pin. A beat
  stays on the pins unchanged until it is taken, and the next beat can follow
  in the cycle after. A beat reaches the pins two cycles after the engine sends
  it (one cycle before the RTL freeze), and five beats per engine can wait in
  the block while ``fab_wr_ready`` is low.

Header port
-----------

- One header transfers when ``fab_hdr_valid`` and ``fab_hdr_ready`` are both
  high, at most one a cycle.
- Every ``fab_hdr_`` output comes straight from a flop beside its pin, and a
  header stays on the pins unchanged until it is taken.
- With the port free, a header reaches the pins three cycles after its engine
  sends it for engines 4 and 5, four for engines 2 and 3 and five for engines
  0 and 1. It passes one arbiter register for each column on its way east.
- A write header gives the destination address of the burst's first byte and
  its length in bytes (including PI where the operation writes it).
- Each engine's reads and write headers come out in the engine's own order.
  A write header follows every read header whose bytes its payload needs (the
  specification's header order rule).
- The arbiter serves engines with a header waiting in round robin. The order
  between engines is free.

Resets
------

- ``core_rst_n`` and ``mgmt_rst_n`` must each stay low for at least 16 ns,
  alone or together. Shorter pulses are outside the specification.
- Either clock may run below its rated frequency, in any ratio. The cycle
  counts and the ``STATUS`` lag given here hold at the rated clocks, and each
  reset must also last at least four ``mgmt_clk`` and eleven ``core_clk``
  cycles.
- ``core_clk`` and ``mgmt_clk`` must run during a reset, because every flop is
  reset synchronously.
- No port takes a transfer while the logic behind it is in reset.
- Both resets must be asserted at power-up, with both clocks running.

Edges below are rising edges of the named clock, counted from the reset's
change, with edge 1 the first edge after it. When the change lands in edge 1's
setup window, every count may be one later. The counts were
measured on the RTL with 16 ns resets (runs: reset-timing-1). The queue clear
between the domains is a handshake, so they do not depend on a reset's
length.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Seen at the ports
   * - ``core_rst_n`` falls
     - The fabric ports keep working for two to three ``core_clk`` cycles.
       After ``core_clk`` edge 3, ``fab_rd_ready``, ``fab_wr_valid`` and
       ``fab_hdr_valid`` are low, so a beat or header offered but not yet taken
       is withdrawn. Within three ``mgmt_clk`` cycles, ``reg_ack`` is withheld
       for ``DESC_POST``, ``STATUS_POP``, ``STATUS_DETAIL`` and ``STATUS``.
       Other registers answer.
   * - ``core_rst_n`` rises
     - ``fab_rd_ready`` rises at ``core_clk`` edge 6. Descriptors are
       dispatched and statuses queued again from edge 15. The withheld
       register requests get ``reg_ack`` at ``mgmt_clk`` edge 6 or 7 (about 24
       ``core_clk`` edges). Queues are empty and ``reset_seen`` is 1. The
       other registers, ``CONTROL``, the ``DESC_*`` registers,
       ``STATUS_DETAIL`` and ``post_refused`` among them, keep their values
       through a core reset.
   * - ``mgmt_rst_n`` falls
     - The register port's reset is asserted after ``mgmt_clk`` edge 2 and its
       registers are reset at edge 3. No ``reg_ack`` follows, and a request in
       progress is abandoned. The core side of both queues clears about 16
       ``core_clk`` edges after the fall. Engines keep running and the fabric
       ports carry on.
   * - ``mgmt_rst_n`` rises
     - A request held through the release is served as a new one, with
       ``reg_ack`` at ``mgmt_clk`` edge 4, or at edge 7 (about 24 ns) for
       ``DESC_POST``, ``STATUS_POP``, ``STATUS_DETAIL`` and ``STATUS``.
       Registers hold their reset values, queues are empty and
       ``reset_seen`` is 1.

With both resets, each release takes effect as above, and the core-side
registers answer once both have. In the first cycle in which
``fab_rd_ready[e]`` is high after a reset, a beat offered is taken, and the
first register request after a reset is served normally.

Test mode
---------

- ``test_clk`` must run for at least three rising edges with ``test_mode`` low
  before ``test_mode`` rises, so that the shift-clock divider is cleared.
- ``shift_clk_0`` first rises on the third ``test_clk`` rising edge after
  ``test_mode`` rises, counting the first rising edge after the change as
  edge 1. It may rise on the fourth when ``test_mode`` changes in edge 1's
  setup window.
- ``shift_clk_1``, ``shift_clk_2`` and ``shift_clk_3`` first rise on the next
  three ``test_clk`` rising edges. Each shift clock has a 5 ns period and 50%
  duty. ``shift_clk_3`` clocks nothing with six engines.
- A scan port is launched and captured on its chain's shift clock (see Top
  ports). In shift the scan ports have 40% of 5 ns outside the block.
- Every flop behind the fabric and register outputs is on a chain, so while
  ``test_mode`` is 1 those outputs change with the shifted data and carry no
  transfer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two engines write one destination byte
     - order free. The block orders nothing across engines, and the last write
       to land at the switch wins.
   * - Two descriptors on one engine write one destination byte
     - the later descriptor's burst leaves after the earlier one's on the same
       write link and header stream. The switch keeps posted-write order, so
       the later value lands last.
   * - A descriptor reads bytes that an earlier descriptor writes
     - order free. An engine reads one descriptor ahead and engines run in
       parallel, so the read may see old or new data. Software waits for the
       earlier status first.
   * - A descriptor's source and destination overlap
     - result free. Reads run up to 8 KB ahead of writes.
   * - ``DESC_POST`` during a core reset
     - ``ack`` withheld until the core is out of reset and both queues are
       rebuilt, then queued (or refused as usual).
   * - ``DESC_POST`` during a management reset
     - no ``ack``, nothing queued. A request still held at the release is
       served once both queues are rebuilt.
   * - ``DESC_POST`` acknowledged just before a reset of either domain
     - may be dropped with the queue, and then no status comes for it.
       ``reset_seen`` reports the drop. On a management reset, a descriptor
       already on offer to an engine may still be taken and run, and its
       status comes back. Software reconciles by ``id``.
   * - ``DESC_POST`` with the queue full or ``sector_count`` = 0
     - refused, ``post_refused`` set, nothing queued, ``ack`` given.
   * - ``STATUS_POP`` in the cycle a status is pushed
     - returns the older status if one waited, or valid = 0. The pushed status
       stays for a later pop. A pushed status is lost only by a reset.
   * - Statuses of several engines
     - each engine's statuses come in its descriptors' order. The order across
       engines is free.
   * - W1C of ``reset_seen`` or ``post_refused`` in the cycle a reset or refusal
       sets it
     - the bit stays set.
   * - W1C of ``reset_seen`` withheld during a core reset or held through a
       management reset
     - served once both queues are rebuilt, and ``reset_seen`` stays set. A
       W1C presented after that clears it as usual.
   * - ``DESC_*`` written after ``DESC_POST``
     - the queued descriptor keeps the values at the post.
   * - Which engine runs a descriptor
     - round robin from the last engine served among enabled engines that are
       not busy and show ``desc_ready``. Otherwise an enabled busy engine with
       room for one waiting descriptor takes it, in an order that is free.
       After a reset of either domain the round robin starts at engine 0. The
       status names the engine.
   * - ``CONTROL`` clears an engine's enable
     - no further dispatch to it once the new mask has crossed into the core.
       A descriptor already chosen for the engine may still be taken by it up
       to the fifth ``core_clk`` edge after the ``mgmt_clk`` edge at which
       ``reg_ack`` rises. Its running and waiting descriptors finish. With the
       mask 0, descriptors stay queued.
   * - Tag reuse
     - a tag is reused only after its read's last or error completion has been
       taken. Completions for tags issued before a core reset are discarded by
       the switch.
   * - Completions of several tags of one engine
     - any order, beat by beat. Each beat is placed by its tag.
   * - Headers of several engines
     - round robin, each engine's order kept, order between engines free.
   * - Write payload before its header
     - allowed. The switch pairs each engine's headers and bursts in order.
   * - First shift clock edge after ``test_mode`` rises
     - as given under Test mode.
   * - Reset shorter than 16 ns
     - outside the specification.
