Copy engine block specification
===============================

The copy engine block moves data between hosts for a storage-fabric PCIe
switch. It holds six identical copy engines under one top. Each engine takes
a descriptor, issues fabric reads, puts the returned data back in source order,
checks or generates T10-DIF or NVMe protection information (PI) on the fly, and
sends the result out as write payload. The kit is ASAP7 and the core clock is
1.125 GHz at SS, 0.63 V, 100 C. Each engine sustains one 32-byte beat per cycle
(36 GB/s, 216 GB/s for the block).

What is seen at the ports and registers is given in the interface
specification. This document gives the function, the structure and the main
sizes and margins with their derivations.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top level (module and sign-off configuration)
     - ``copy_top``
   * - Partition, hardened once and placed six times
     - ``copy_engine``
   * - Instances
     - ``u_engine_0`` to ``u_engine_5``
   * - Modes
     - ``func``, ``shift``
   * - Top clocks
     - ``core_clk`` (888.8 ps), ``mgmt_clk`` (4 ns), ``test_clk`` (1.25 ns),
       generated ``shift_clk_0`` to ``shift_clk_3`` (5 ns)
   * - Partition clock port
     - ``clk``, clocked by ``core_clk`` in ``func`` and by its ``shift_clk`` in
       ``shift``
   * - Top resets
     - ``core_rst_n``, ``mgmt_rst_n``, asynchronous, active low
   * - Partition reset
     - ``rst_n``, synchronous to ``clk``, from the top's boundary flop

The engine count is the sizing parameter (``ENGINES``, 6). The rule was to
count placed instances, including the port buffers, repeaters and tie cells
that placement adds, and to keep eight engines or go to six, whichever total
is nearer 228,000. The placed partition holds 56,053 instances (52,245
standard cells, 3,800 taps and 8 macros, runs: engine-place-1, run 3). With
the top at its planned 35,000, eight engines come to about 485,000 instances
and six to about 370,000, so the block has six. Six was planned as the
alternative for a partition that synthesizes large, and this one came to 2.2
times the planned cell area (runs: engine-synth-1).

With six engines the rows hold three partitions each and the spine keeps its
height. Engines have no parameters and no identity ports, because one hardened
view serves every copy. The top tags each outgoing header with the engine
number.

Operations
----------

A descriptor gives a source and a destination (any byte address), a sector
count N (1 to 65535), a sector size S (512 or 4,096 bytes), a PI format and an
operation. P is the PI size, 8 or 16 bytes.

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 16 44

   * - Operation
     - Code
     - Source length
     - Destination length
     - PI written to the destination
   * - insert
     - 0
     - N*S
     - N*(S+P)
     - generated: guard = CRC of the sector data, application tag =
       ``application_tag``, reference tag = ``reference_tag`` + i
   * - check and strip
     - 1
     - N*(S+P)
     - N*S
     - none
   * - check and pass
     - 2
     - N*(S+P)
     - N*(S+P)
     - the source PI, unchanged
   * - check and remap
     - 3
     - N*(S+P)
     - N*(S+P)
     - guard and application tag from the source, reference tag =
       ``remap_tag`` + i

Sector i counts from 0 within the descriptor. Reference tags are truncated to
32 bits for 8-byte PI and to 48 bits for 16-byte PI.

The check operations check every sector's guard, application tag and
reference tag, in that order, and report the first that fails. The guard must
equal the CRC of the sector's S data bytes, the application tag must equal
``application_tag`` exactly, and the reference tag must equal
``reference_tag`` + i. There are no escape values.

PI formats
~~~~~~~~~~

Fields are big-endian in memory.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Format
     - Guard
     - Application tag
     - Reference tag
   * - 0, 8-byte T10-DIF
     - bytes 0-1, CRC-16
     - bytes 2-3
     - bytes 4-7, 32 bits
   * - 1, 16-byte NVMe
     - bytes 0-7, CRC-64
     - bytes 8-9
     - bytes 10-15, 48 bits

CRC definitions
~~~~~~~~~~~~~~~

Both guards cover the S data bytes of a sector only, taken in memory order.

.. list-table::
   :header-rows: 1
   :widths: 15 30 10 15 10 20

   * - Guard
     - Polynomial
     - Initial value
     - Reflected in and out
     - Final XOR
     - Check ("123456789")
   * - CRC-16
     - 0x8BB7
     - 0
     - no (MSB first)
     - 0
     - 0xD0DB
   * - CRC-64
     - 0xAD93D23594C93659
     - all ones
     - yes
     - all ones
     - 0xAE8B14860A799888

Status
~~~~~~

Every descriptor ends with one status. It leaves the engine only after
``fab_wr_`` has taken the descriptor's last write beat and ``fab_hdr_`` its
last write header, and the engine stays busy until then. Code 0 is success
with detail 0. Code 1
is a fabric error, with the detail giving the source byte offset of the first
error-marked byte (see Errors). Codes 2, 3 and 4 are a failed guard,
application tag and reference tag check, with the detail giving the sector
index.

Reads, staging ring and completions
-----------------------------------

Reads
~~~~~

An engine splits a descriptor's source range at 512-byte aligned source
addresses. A read is therefore at most 512 bytes, never crosses a 4 KB
boundary, and every read except a descriptor's last ends on a 32-byte boundary,
so no staging beat belongs to two reads. A read takes one of 32 tags, which
is free again once the read's last completion (or its error completion) has
been taken.

Staging ring
~~~~~~~~~~~~

Staging is a ring of 256 beats of 32 bytes (8 KB) in eight
``fakeregfile_128x64`` macros, two rows of 128 beats with four macros across.
The ring continues across descriptors.

- A descriptor's stream starts at the next free ring beat. Every byte keeps
  its lane, which is its source address bits [4:0].
- A read reserves its ring beats when it is issued, so a completion always has
  a place and the engine never stalls the read link.
- Completion ingress keeps, per tag, the next expected byte offset, and
  derives each completion beat's ring beat and byte mask from it. Completions
  carry no address.
- A ring beat is marked arrived when a completion reaches the beat's last lane
  or the end of its read. Because the bytes of one tag arrive in address order,
  every byte of the read in that beat is then in. This is the expected mask
  from the read bounds, kept as one arrival bit a beat.
- The drain reads the ring in order, takes a beat once it has arrived, and
  clears its arrival bit as it reads it. The beat is free for a new read at the
  next edge.
- Each engine holds one descriptor ahead of the one it is running. The
  ahead descriptor's reads start as soon as the running one's reads are all
  issued (or stopped) and ring space frees, so the write link sees no gap
  between descriptors.

Fabric round-trip limit
~~~~~~~~~~~~~~~~~~~~~~~

A ring beat is held from its read's issue until it drains. At one beat a cycle
the ring must hold every beat reserved over that time.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Cycles
   * - Header from the issue decision to the port (engine flop, header FIFO,
       arbiter register, port register)
     - 5
   * - Fabric round trip R, from the read header taken at ``fab_hdr_`` to its
       first completion beat taken at ``fab_rd_``
     - R
   * - Completion beat from the port to the staging write
     - 4
   * - Arrival bit to drain read
     - 2
   * - A 512-byte read reserves 16 beats at once and they drain one a cycle
     - 16
   * - Total
     - R + 27

R + 27 <= 256 gives R <= 229 cycles (203.5 ns). The testbench's fabric model
stays below this and prints the round trip it used.

Write bursts and headers
------------------------

- The write builder splits the destination stream into bursts at 4 KB
  destination address boundaries and at the descriptor end. No write burst
  crosses a 4 KB destination boundary, and none is longer than 4,096 bytes.
- A burst's payload leaves on the engine's own write link in order, ending
  with ``last``. The fabric pairs an engine's headers and bursts in order.
- The write builder works out one burst's header at a time over several
  cycles and requests it about 9 to 15 cycles (typical, not a bound) after the
  burst's first beat, while the payload runs ahead. It holds the start of one
  more burst, so a burst's first beat waits until the header two bursts before
  it has been taken by the engine's header link (not at ``fab_hdr_``). A new
  descriptor's first burst is taken into the header steps only after the
  previous descriptor's last header.
- Reads and write headers of one engine leave in one ordered stream, and the
  top keeps each engine's order through the header FIFO and the arbiter.

Header order rule
~~~~~~~~~~~~~~~~~

A write header is released only once the reads of every source byte that its
payload needs have been issued, or once the descriptor's reads are all issued
or stopped. The realigners move whole 32-byte sector beats, with the sector's
data from lane 0, and a check operation's last data beat of a sector waits for
the sector's PI, which rides with it. The bound is therefore taken from the
sector beat that holds the burst's last byte.

Let the burst's last byte lie in destination unit k (a sector, with its PI
where the destination has PI) at offset o, and let t = 32*(floor(o/32) + 1) be
the end of its sector beat. L is the source sector length, S for insert and
S + P for the check operations. The reads must reach source offset k*L + u,
capped at the source length, where:

- insert: u = t while the last byte is in the sector's data, and u = S when it
  is in the generated PI
- check operations: u = t when the last byte is in a data beat other than the
  sector's last, and u = S + P otherwise (the sector's last data beat needs
  the PI, and a burst that ends inside the PI needs all of it)

A burst of at most 4 KB spans at most nine units, so the write builder steps
through them without a divider.

Without the rule, a fabric that serves headers in order (PCIe lets no read pass
a posted write) can hold a read behind a write whose payload needs that read,
and the common header port then stops every engine. The first bound, the
burst's end plus one PI per sector, was too loose: a check-and-strip burst
ending inside a sector's last data beat released its header before the read
holding that sector's PI, and an in-order fabric hung (runs: bench-1,
``header_order``).

The rule cannot deadlock on ring space. While a burst waits for its header,
the ring holds only that burst's source, at most one sector beat and one PI
past its end, and the read being issued. That is at most 4,096 + 8*16 + 32 +
16 = 4,272 bytes (135 beats with partial beats at both ends) plus one 16-beat
read, well inside 256 beats. So the switch may hold a burst's payload until it
has taken the burst's header.

Errors
------

Fabric error
~~~~~~~~~~~~

A completion with ``error`` retires its tag. Every byte of that read not yet
arrived counts as arrived with an error mark. The error mark is kept per ring
beat, so a beat that already held some of the read's bytes is marked whole.
Then:

- no further reads of the descriptor are issued
- reads in flight are collected, drained and discarded
- the source realigner drops its partial bytes at the first error-marked beat
  and sends one abort beat down the pipeline
- the write builder closes the open burst as soon as the abort reaches it,
  with ``be`` = 0 beats up to the burst's announced length and ``last``
  (waiting for the drain to finish can deadlock, as the protocol models show)
- bursts not yet started are never announced
- the status is code 1 with detail E, the source offset of the first byte of
  the first error-marked ring beat

Failed PI check
~~~~~~~~~~~~~~~

A sector that fails a check never has its PI written, so a remapped, valid
tag is never produced for it. The sector's last data beat goes out with
``pi_write`` = 0 and the abort, the rest of the descriptor's input is discarded,
the open burst is closed as above, and the status is code 2, 3 or 4 with the
sector index k as detail. The remaining reads are still issued and their data
discarded, and the status follows the last of them.

Destination bytes written
~~~~~~~~~~~~~~~~~~~~~~~~~

Sectors are counted in the source, whose sector length L is S for insert and
S + P for the check operations.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Ending
     - Destination bytes written
   * - Success
     - every byte
   * - Fabric error, detail E, k = floor(E/L), j = E mod L
     - sectors 0 to k-1 whole, with their PI as the operation writes it.
       Sector k: data bytes 0 to 32*floor(j/32) - 1 for insert, and data bytes
       0 to 32*min(floor(j/32), S/32 - 1) - 1 for the check operations, whose
       last data beat waits for the PI that rides with it. No PI of sector k and
       nothing after it.
   * - Failed check, detail k
     - sectors 0 to k-1 whole, with their PI as the operation writes it.
       All S data bytes of sector k and none of its PI. Nothing after it.

Bytes of the closed burst beyond these are sent with ``be`` = 0 and are not
written.

With both a failed check of sector k and a fabric error with detail E, the
failed check is reported if E is at least (k+1)L, and the fabric error
otherwise.

Engine
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Job
   * - ``descriptor_control``
     - splits a descriptor into reads and write bursts, allocates tags and ring
       space, orders headers, reports status
   * - ``completion_ingress``
     - matches completions to 32 tags, computes the ring beat and byte mask
   * - ``staging_buffer``, 8 x ``staging_ram``
     - the ring, 8 KB, with arrival and error bits
   * - ``source_realigner``
     - drains the ring in source order, rotates beats onto sector boundaries,
       merges residual bytes across split completions
   * - ``guard_engine``
     - running CRC-16 or CRC-64 per sector, checks, generates or remaps the PI
   * - ``destination_realigner``, ``write_builder``
     - insert or strip PI, align to the destination, form write bursts, count
       write credits

Fixed cycle counts:

- A completion beat taken at ``copy_top``'s ``fab_rd_`` port is written to
  staging at most 5 cycles later. We use 4: the link stage, the engine's input
  register, tag lookup and mask, and the RAM write. RTL assertions hold the
  one cycle in ``link_stage`` and the engine's share, since the testbench
  cannot see the staging write.
- The tag table is read and written back in the lookup stage, a one-cycle
  loop, so a beat of the same tag in the next cycle sees the new position.
- The arrival bit is set at the edge of the RAM write, never earlier.
- The running CRC residue and the residual-byte merge count are one-cycle
  loops. The data contribution of a beat is computed in earlier stages, so
  only the state feedback and one XOR level stay in the CRC loop.
- Every engine port is registered at the partition boundary, with no logic
  between the pin and its flop, so the spine wires get a whole cycle.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Job
   * - ``register_port``
     - register port and register file, ``mgmt_clk`` domain
   * - ``descriptor_dispatch``
     - four-entry asynchronous FIFO from ``mgmt_clk`` to ``core_clk``, then one
       descriptor bus for all engines with a valid and ready per engine
   * - ``completion_status``
     - a one-status slot per engine, registered at the end of the link stages'
       wires, then an eight-entry asynchronous FIFO of statuses back to
       ``mgmt_clk``
   * - ``header_arbiter``
     - round robin over the engines, one header a cycle, each engine's order
       kept
   * - ``link_stage``
     - one on every engine link
   * - ``clock_control``, ``reset_control``
     - four-phase divider, clock muxes, root clock gates, reset synchronizers
   * - ``clock_gate``, ``clock_mux``, ``synchronizer``, ``staging_ram``
     - wrappers, the only modules that name kit cells

Dispatch
~~~~~~~~

- The queue's head is copied to the descriptor bus register and leaves the
  queue only when an engine takes it. The four queue entries therefore count
  every descriptor that no engine holds yet.
- Engines are chosen round robin from the last engine served among enabled
  engines that are not busy and show ``desc_ready``. Otherwise the descriptor
  goes to an enabled busy engine with room for one waiting descriptor, which
  takes it as its one ahead, in an order that is free. Such an engine shows
  ``desc_ready`` only every other cycle, and the choice sees only the engines
  that show it in the choice cycle. The order changes no data and no rate.
- An offer is chosen in one cycle, opens the engine's root gate in the next,
  and is shown on ``desc_valid`` for one cycle after that. An offer that meets
  a low ``desc_ready`` lapses and the choice is made again.
- An idle engine's ``desc_ready`` keeps the value it had when its clock
  stopped. While a descriptor waits and no engine can be chosen, every enabled
  engine's root gate is opened so that its ready shows again.
- The ``CONTROL`` enable mask reaches the core through one synchronizer a bit,
  since it changes only under software control.

Link stages and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every engine port is registered, so flow control between a top stage and an
engine goes round a loop. For the write link, following one credit with
``fab_wr_ready`` high:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 0
     - the engine's output flop loads a beat
   * - 1
     - the stage FIFO stores it
   * - 2
     - the beat moves to the stage's output register
   * - 3
     - the port takes the beat and the registered credit pulse is set
   * - 4
     - the engine's credit input flop captures the pulse
   * - 5
     - the output flop loads the next beat with that credit

The loop is five cycles, so one beat a cycle needs five credits. The engine
may send in the cycle its credit input flop shows a pulse, even with its
counter at 0, because the pulse is added combinationally. A counter that added
a register before the send decision would make the loop six cycles and need
six credits. A credit returns only once the port has taken its beat, so an
engine's count shows how many of its beats are still in the block.

Both ends of every hop between an engine and its write or header stage are
plain flops. The stage's entries are clocked through gates whose enables come
from its registers alone: the entry at the write pointer loads every cycle
while the FIFO has room, and an arriving valid only moves the pointer past
it. The credit pulse leaves a flop in the stage and lands on the engine's
credit input flop.

- Read link: a single register. ``fab_rd_ready`` is low only while the engine
  is in reset, because ring space is reserved at issue. The beat register
  loads every cycle and the engine reads it only with ``rd_valid``: behind a
  clock gate its enable would come from ``fab_rd_valid``, and the port's
  budget would also carry the gate's check against its early clock.
- Write link: ``WRITE_CREDITS`` = 5, a four-entry FIFO in the stage and an
  output register that drives the ``fab_wr_`` pins. A beat moves from the
  FIFO's head to the output register when the register is empty or the port
  takes its beat in the same cycle. The credit returns when the port takes
  the beat, so the stage holds at most five beats and every one counts
  against the engine's credits.
- Header link: ``HEADER_CREDITS`` = 2, two-entry FIFO. Two credits on a
  four-cycle loop give 0.5 headers a cycle, and an engine needs about 0.07
  (one read header per 16 beats and one write header per 128). The arbiter's
  last column feeds an output register that drives the ``fab_hdr_`` pins, in
  the same way as the write stage's. The arbiter counts each engine's headers
  between its link stage and the port, and the link stage takes the engine's
  status only while that count is 0.
- Descriptor and status links: registered valid and ready, at most one transfer
  every other cycle, far above their rate.

The one header port carries 6 * (1/16 + 1/128) = 0.42 headers a cycle with
every engine busy, so one header a cycle is enough.

Top size
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Flops
     - Count
   * - Read stages, 6 x 296
     - 1,776
   * - Write stages, 6 x (5 x 289 + control), with the output register
     - 8,714
   * - Header stages, arbiter and port registers
     - 1,196
   * - Descriptor FIFO and bus register
     - 1,360
   * - Status FIFO and status input registers
     - 640
   * - Register file, reset and clock control
     - 470
   * - Total
     - about 14,100

The same count for eight engines was 15,700 flops. The top's synthesis with
eight engines gave about 25,400 cells and 16,505 flops (runs: top-synth-1),
5% more flops than counted. The per-engine link stages hold 83% of the
counted flops, so with six engines we estimate about 20,000 cells and 13,000
flops, scaling both by 0.17 + 0.83 * 6/8. These are estimates until the top is
synthesized with six engines. The fourth write FIFO entry adds 1,734 flops
over a three-entry stage.

Register port rate
~~~~~~~~~~~~~~~~~~

Posting a descriptor takes about eight word writes, roughly 100 ns with the
handshake and the crossing. Six engines at 36 GB/s each therefore need
descriptors of at least 6 * 100 ns * 36 GB/s, about 22 KB, to stay busy. The
sustained workload uses larger ones (64 KB).

Clocking and scan
-----------------

- ``test_clk`` enters at 800 MHz. A two-flop Johnson counter in
  ``clock_control`` and its inverted outputs make ``shift_clk_0`` to
  ``shift_clk_3``, 200 MHz at 50% duty, rising on successive ``test_clk``
  rising edges (1.25 ns apart).
- The divider is cleared while ``test_mode`` is 0, through a two-flop
  synchronizer of ``test_mode`` on ``test_clk``, so ``shift_clk_0`` first rises
  on a fixed ``test_clk`` edge after ``test_mode`` rises. The interface
  specification gives that edge. ``test_clk`` must run while ``test_mode`` is
  still 0, or the divider is never cleared.
- The divider's two flops and the two flops of the ``test_mode`` synchronizer
  are the only flops off the chains, four in all. Shifting them would stop the
  shift clocks.
- Each partition's clock leaves the top through a ``clock_mux`` (``core_clk``
  or its phase, selected by ``test_mode``) and then a root ``clock_gate``, both
  placed at the partition's clock pin. The root gate is open while the
  engine's ``busy`` is high, for 15 cycles after any activity for the engine
  in the top (a descriptor chosen or offered, entries in its write or header
  stage), while its reset is held (see Resets), and whenever ``test_mode`` is 1.
  The 15 cycles cover the engine's delay from a descriptor at its pins to
  ``busy``. The top's own ``core_clk`` and ``mgmt_clk`` trees get the
  same mux onto ``shift_clk_0``.
- Clock gates are used throughout, through ``clock_gate`` (ASAP7 ``ICGx*``, with
  ``SE`` on ``scan_en``), for register groups of 32 bits or more that share an
  enable, except where the enable would come from a port (the read link's beat
  register and the output registers of the write and header links).

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Phase group
     - Members
     - Floorplan column
   * - ``shift_clk_0``
     - top, engines 0 and 1
     - west, and the top throughout
   * - ``shift_clk_1``
     - engines 2 and 3
     - centre
   * - ``shift_clk_2``
     - engines 4 and 5
     - east
   * - ``shift_clk_3``
     - none
     - not used with six engines, and not defined in the ``shift``
       constraints

Scan chains
~~~~~~~~~~~

- Chains hold at most 450 flops and are balanced within 10% across both
  levels. They are stitched after placement.
- A partition has ``SCAN_CHAINS`` = 24 chains with ports on its spine edge,
  the top ``TOP_SCAN_CHAINS`` = 35, and the block one ``scan_in`` and
  ``scan_out`` pair per chain, 6 * 24 + 35 = 179 ports.
- The top's 15,067 scan flops (runs: top-route-11) on 35 chains give about
  431 flops a chain. On 31 chains they gave 486 and 487, over the limit.
- No chain crosses a phase group. Where balance would need a crossing, the
  chain passes a lockup latch (``DLLx1``) that is transparent while the
  launching phase is low.
- The partition's 9,981 scan flops (runs: engine-place-1, run 3) on 24 chains
  give about 416 flops a chain. With 16 chains they gave 624, over the limit.
- The top's estimated 13,000 flops on 31 chains give about 420 a chain,
  within 10% of the engine's. The top's synthesis with six engines confirms
  the count.
- In ``shift``, ``test_mode`` and ``scan_en`` are 1 by case analysis, SRAM
  enables are held low and the root gates are open. In ``func`` both are 0.

Resets
------

The ASAP7 scan flops have no asynchronous reset, so every reset in the design
is synchronous, and only control registers (valid bits, counters, state) have
one.

- ``core_rst_n`` and ``mgmt_rst_n`` are each sampled by a two-flop
  ``synchronizer`` in their own domain.
- The core reset reaches each partition through one pipeline flop near its pin,
  and the engine's boundary flop. An engine's link stages in the top take the
  same delayed reset as the engine, so no top stage accepts a transfer for an
  engine still in reset.
- A synchronous reset needs clock edges. The root gates, and every
  ``clock_gate`` inside the engines (through ``gate_hold``), are held open while
  reset is asserted and until the engine has seen two edges after its boundary
  reset flop releases.
- A reset of either domain clears both sides of both FIFOs through a
  handshake. Each domain holds its clear request until the other domain shows
  its own clear, seen through a ``synchronizer``, and the core side leaves its
  clear only after the management side has left its own. A short reset is
  therefore never missed, and the clear does not depend on the reset's length.
- Both resets must be asserted at power-up.

Core reset alone
~~~~~~~~~~~~~~~~

- Every engine, link stage, the header arbiter and the core sides of both
  FIFOs are reset. Running and queued work is abandoned without status.
- Both asynchronous FIFOs reset whole. Both pointers clear, queued descriptors
  and unread statuses are dropped, and ``reset_seen`` is set.
- The register port withholds ``ack`` for ``DESC_POST``, ``STATUS_POP``,
  ``STATUS_DETAIL`` and ``STATUS`` until the core is out of reset and both
  FIFOs are rebuilt. Other registers answer normally and keep their values.
- A core reset is also a reset of the block's fabric links (see the switch's
  duties in the integration notes).

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

- The register port and register file are reset.
- Both FIFOs reset whole, as above, and ``reset_seen`` is set. Queued
  descriptors are dropped. The core side clears later than the management
  side (the interface specification gives the counts), so a descriptor
  already on offer may still be taken by an engine in that time. It runs and
  returns its status as usual, and software reconciles by the status's
  ``id``.
- Engines keep running. Statuses pushed before the queue's core side clears,
  about 16 ``core_clk`` edges after the fall, are lost with it. A status
  produced after that waits in its engine (``sts_valid`` held) until the
  status FIFO takes transfers again.

Both together
~~~~~~~~~~~~~

Everything is reset. The releases may come in either order. Both FIFOs take
transfers only once both sides are out of reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

We take a reset's minimum length as the sum of the chain it must clear, so
that the whole domain is in reset at one instant and every port refuses
transfers before the release enters the synchronizer. Added to that is one
cycle for sampling an asynchronous input.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Core chain
     - ``core_clk`` cycles
   * - Asynchronous sampling
     - 1
   * - Synchronizer
     - 2
   * - Pipeline flop near the partition pin
     - 1
   * - Engine boundary flop
     - 1
   * - Root gate opening (two gate edges)
     - 2
   * - Engine reset depth (registered fan-out and the first cleared state)
     - 4
   * - Total
     - 11, 9.8 ns

The engine's own reset depth is a budget of the specification: from its
boundary flop, every reset flop of the engine must be cleared within four
edges.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Management chain
     - ``mgmt_clk`` cycles
   * - Asynchronous sampling
     - 1
   * - Synchronizer
     - 2
   * - Register port reset register
     - 1
   * - Total
     - 4, 16 ns

Neither reset has to last until the other domain samples it, because the
queue clear is a handshake. Both resets therefore have a minimum length of
16 ns, set by the management chain, and the core reset takes the same figure
so that one rule serves both. On the RTL a 16 ns core reset holds the engine
reset low for at least 17 cycles (runs: reset-timing-1). The cycle counts seen
at the ports are in the interface specification.

Floorplan
---------

Partition
~~~~~~~~~

The synthesis of the placed partition (runs: engine-place-1, run 3) has
53,980 cells, 9,591 um2 by Liberty, of which 2,201 um2 are the eight
``fakeregfile_128x64`` macros (8.36 x 33.6 um each):

- core at 48% utilization: 9,591 / 0.48 = 19,981 um2
- 2:1: height = sqrt(19,981 / 2) = 100.0 um, width 200 um
- the partition flow fixes the core a little wider, at 203.904 x 100.980 um,
  on its 0.432 um width step and with the macro pins on the M4 tracks. That is
  46.6% with this synthesis and leaves about a point and a half for RTL
  changes. The floorplan stops if the starting utilization leaves 45 to 51%.
- with eight sites a side and two rows top and bottom for the pins and the
  straps' ends, the partition is 204.768 x 102.060 um, about 204 x 102 um.

The eight macros sit in a row along the far long edge, in facing pairs (MY
and R0) so that their M4 pins, all on one 33.6 um edge, share a channel. The
row takes 67 um of the 204 um edge and 33.6 of the 101 um height. The source
realigner, guard engine and destination realigner sit directly below the row,
completion ingress toward the read pins at the west end of the spine edge, and
the write builder toward the write pins at the east end. The spine-edge pin
order from west to east is read link, descriptor, header, status, test and
write link, with ``clk`` at the centre. The south row is MX and keeps this
order.

The spine edge carries about 1,041 pins (297 read, 291 write, 85 header, 270
descriptor, 45 status, 50 test, and ``clk``, ``rst_n``, ``busy``), 5.1 a um
against 20.8 M5 tracks a um.

The realigners are wire-bound on M5 and M6. If their global-route overflow is
high, the first lever is a compact 2 x 4 macro island with the realigners
between the pairs.

Die
~~~

The die follows from the partition size. The top's floorplan run with six
engines fixes the final figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - North row
     - engines 0, 2, 4 from west to east, R0, ports on the south edge
   * - South row
     - engines 1, 3, 5, MX, ports on the north edge
   * - Partition columns
     - 3 * 204.8 + 2 channels * 10 = 634 um
   * - Height
     - 2 * 102.1 + 115 spine + 2 edge bands * 5 = 329 um
   * - Width
     - 329 * 2.5 = 823 um
   * - End columns
     - (823 - 634) / 2, about 94 um each, full height
   * - Spine
     - 115 um, full width
   * - Aspect
     - 2.50

About 436 pins sit on the north edge (79 register port, 5 clocks and resets,
2 test controls, 350 scan). Over a partition the top has M7 alone, a third of
it under the grid, and these nets from the edge's centre overflowed it (design
review row 35). So only the clocks, resets and test controls stand at the
centre; the scan ports and the register port stand over the end columns,
where every layer leads down to the spine: the chains of engines 0 to 2, the
western half of the top's chains and the register port on the west, the rest
on the east.

- The west end column holds the read-link stages of engines 0 and 1. The read
  pins (6 * 297 = 1,782) are spread over the whole west edge in engine order,
  5.4 a um on M4 and M6. The read stages of engines 2 to 5 are left to
  placement between their pins and their partition: from the west column the
  wire to engines 2 to 5 took about 600 ps of the 889 ps cycle (design review
  row 36).
- The east end column holds the write-link stages and the header arbiter,
  about 8,100 flops, with the write and header pins (1,834) on the east edge.
- ``descriptor_dispatch`` and ``completion_status`` sit in the spine at its
  centre, below the clock pins.
- Each partition's clock mux and root gate stand in the spine beside its clock
  pin, and the cells that make the gate's enable, back to its registers, in a
  row beside them, since the gate's clock comes the partition's own latency
  before the top's registers.

Spine tracks
~~~~~~~~~~~~

The spine's horizontal tracks are on M4 (pitch 0.048 um) and M6 (0.064 um):
115 / 0.048 + 115 / 0.064 = 2,396 + 1,797 = 4,193 tracks. Wires a link, with
their return signals: read 297, write 291, header 85, status 45, scan 48, and
the common descriptor bus 268 plus a valid and ready per engine. The
descriptor and status units sit at the centre, above engines 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 40 40 10 10

   * - Cut
     - Links crossing
     - Wires
     - Tracks used
   * - west column edge
     - 6 read
     - 1,782
     - 43%
   * - between columns 1 and 2
     - 4 read, 2 write and header, descriptor, 2 status and scan
     - 2,398
     - 57%
   * - between columns 2 and 3
     - 2 read, 4 write and header, descriptor, 2 status and scan
     - 2,556
     - 61%
   * - east column edge
     - 6 write and header
     - 2,256
     - 54%

The spine is the top's routing risk. With six engines its worst cut is 2,556
wires, 61% of the tracks, against 78% for eight. The levers stay in order, a
taller spine and then a header chain along the spine with one merge point per
column. The top's global route decides.

Power
-----

- Partitions route M1 to M6 and have their own grid up to M6 straps, which are
  their power pins. The top routes to M7. M7 straps over the whole die join the
  partition and spine M6 to M8, and M8 and M9 carry power only.
- VDD and VSS bumps alternate in a checkerboard on a 50 um grid over the whole
  die. We take a bump's landing as a 20 um square, and the IR feed points are
  the M9 strap segments under it.

IR drop split
~~~~~~~~~~~~~

- The target is 3% per rail at 1.25 times the workload power. Static drop
  scales with current, so the limit at the simulated power is 3% / 1.25 =
  2.4%, 15.1 mV at 0.63 V.
- The drops of the two levels add. We give 1.8% (11.3 mV) to the top, from the
  bumps to the partition pins, and 0.6% (3.8 mV) to the partition, from its
  pins to its cells. The top's share is larger because its current runs from
  bumps 50 um apart through M9 to M6, while a partition's runs a short way from
  its M6 pins down.
- Workloads: the functional one (all engines inserting 8-byte PI on 512-byte
  sectors at full rate, SRAMs at 2.0 mW each, 96 mW for the 48 macros of six
  engines) and staggered shift with random fill (SRAMs idle at 0.2 mW). Each
  level has a second sign-off configuration for the shift workload with the
  same limits.
- Idle standard-cell power, with no descriptor posted and clocks running, must
  be at most 15% of the functional workload's.

Timing budgets
--------------

- Period 888.8 ps, 5% OCV, setup uncertainty 27 ps (150 ps in ``shift``), hold
  uncertainty 8 ps, hold at SS and FF.
- Skew: 80 ps within a partition, 100 ps across the hierarchy, measured on the
  flat layout.
- SLVT at most 25% of cells.
- ``fakeregfile_128x64`` has one typical view (218 ps clock to output, 50 ps
  setup and hold). It takes a 10% derate and its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Boundary
     - Outside the block or partition
     - Inside
   * - ``fab_*`` inputs
     - 400 ps
     - 488.8 ps to a link-stage flop at the port
   * - ``fab_*`` outputs
     - 450 ps
     - 438.8 ps from a link-stage or arbiter flop
   * - ``reg_*``
     - 1.6 ns in and out
     - 2.4 ns on ``mgmt_clk``
   * - scan ports in ``shift``
     - 40% of 5 ns
     - 3 ns on the chain's own ``shift_clk_k``
   * - partition ports
     - 55% of the period, 488.8 ps
     - 400 ps, pin to flop only

Top port budgets are taken from the mean clock arrival, with a
``BUFx4_ASAP7_75t_R`` driver and 10 fF on every port. The worst top paths run
from a west-column stage to engine 4 or 5, and from engine 0 or 1 to the east
column, each about 500 um. The budget is 488.8 ps less clock to output (about
45 ps), uncertainty (27 ps) and 5% OCV (24 ps), about 390 ps, against about
300 ps expected with repeaters.

Verification
------------

The specification and a cycle-free reference model come before the RTL. One
self-checking top-level testbench, written from the specification by someone
other than the RTL's author, tests every engine where it stands. Its runs are
chosen with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - all engines inserting 8-byte PI on 512-byte sectors at full rate with
       back-to-back descriptors. Prints ``FIGURE link_beats_per_cycle``, the
       lowest engine's payload beats a cycle on its busier link over the window
       in which every engine is busy. Goal at least 0.98.
   * - ``operations``
     - the other operations and 16-byte PI at full rate, asserting the same
       bound, then random ``fab_wr_ready`` and ``fab_hdr_ready`` stalls with no
       beat lost or repeated
   * - ``alignment``
     - unaligned sources and destinations, both sector sizes, sector counts
       that are not a multiple of four, bursts at 4 KB destination boundaries
   * - ``reorder``
     - out-of-order and split completions, splits inside a 32-byte beat, beats
       of one tag back to back, one-beat reads answered at once
   * - ``errors``
     - fabric error completions and guard, application tag and reference tag
       failures, with the destination bytes of Errors checked and the next
       descriptor taken, then posts refused for a full queue and a sector
       count of 0
   * - ``core_reset``, ``mgmt_reset``, ``resets_together``
     - each reset, and both together, at 16 ns: in mid-traffic with a post in
       the first cycle after it, at a random moment while the register port is
       busy, and stepped one core cycle at a time across a descriptor's
       crossing into the core and a status's crossing back. A long core reset
       with other registers answered during it, a long management reset with
       a request held through it, and overlapping resets released in either
       order.
   * - ``idle``
     - register reset values, unlisted bits, address bits 1:0 and unmapped
       addresses, then 2 us with no descriptor and clocks running, for idle
       power, with every fabric output quiet
   * - ``shift``
     - functional clocks stopped, ``test_clk`` run with ``test_mode`` low, then
       750 shift cycles with random ``scan_in`` on every port for the shift
       power workload. Its check for unknown control outputs at the end means
       something only in a four-state simulator.
   * - ``header_order``
     - a fabric that serves headers in order and holds every header behind a
       write until its payload is complete: 4 KB inserts with the header port
       held after the first and the fourth read, check operations whose bursts
       end inside a sector's last data beat, then mixed traffic
   * - ``link_stall``
     - ``fab_hdr_ready`` and then every ``fab_wr_ready`` held low until the
       engines run out of credits, then released together. Every held offer
       stays unchanged until taken, and each engine moves at least five beats
       back to back after the release. The same run with a probe on the
       engines' link pins (``make link-probe``, outside the sign-off
       command's bench, which may not reach inside the design) checks that a
       write stage never holds more than five beats and a header stage more
       than two, and that order holds per link.

The fabric model in every run checks the interface rules: no read over 512
bytes or across 4 KB, no more than 8 KB of requested read data not yet
returned, no write burst across a 4 KB destination boundary, tag reuse only
after the last completion, and no header or beat changed before it is taken.

The RTL has no scan chains, since the flow stitches them, so ``shift`` checks
activity and unknowns but no chain contents. The scan shift simulation through
every chain runs on the stitched netlist. The bench runs on Verilator, two
states only, so the four-state reset check is a separate Icarus simulation.

Results so far
~~~~~~~~~~~~~~

The measured results stand against their targets in the README, section
Targets and results, each with the run that made it. The protocol models'
figures are under Protocol models below, and the open items with their figures
in the integration notes, section What is not signed off.

Protocol models
---------------

The read-tag and staging-ring protocol is model-checked in Murphi before the
RTL of completion ingress and staging is written. ``make -C model model``
builds both models with rumur, compiles them with ``gcc -O2 -mcx16`` and runs
them on two threads. A model fails on an assertion, on a read of an undefined
value (idle fields are undefined, so a stale read shows) or on a deadlock, and
a run past five minutes fails too.

Both run at the smallest size at which requests collide: 2-byte beats, a ring
of 4 beats, 2 tags, reads split at 4-byte source boundaries (reads of 1 or 2
beats), a running descriptor and one ahead. Descriptors start at any address
modulo 8 (message model) or 4 (cycle model). Tags are a symmetric type.

- ``read_protocol`` is the message model. Read issue with ring reservation,
  completions split anywhere inside an address beat and in address order within
  a tag, error completions, in-order drain, tag reuse, the descriptor ahead, and
  write headers in one ordered header stream with the header order rule. The
  fabric serves headers in order and takes a write header only with its whole
  payload. Write bursts split at 8-byte destination boundaries, with the
  destination equal to the source. A completion for a tag with no read, out of
  address order, past its read or with a wrong ``last`` is an error.
- ``ingress_pipeline`` is the cycle model. One rule is one edge: the port, the
  link stage, the input register, the lookup stage with the tag table, the
  staging write with the arrival bits, the drain pointer and RAM read, and read
  issue. Each stage reads the state from before the edge. The only stalls are
  those stated: issue waits for a tag and ring space, the drain for its
  output. There is no bypass: a tag or beat freed at an edge is free at the
  next. The fabric may answer in the cycle after issue.

Both check ownership (a ring beat has one owner, and a completion or error
mark lands only on beats its read reserved), data (every drained byte came
from its read at its offset), order (the drain delivers source offsets in
order) and deadlock. In the message model a hang ends in a state with no rule
enabled. Every rule other than taking and finishing a descriptor advances a
bounded counter, so a cycle without a finished descriptor cannot exist. In the
cycle model an invariant requires that, with the pipeline and fabric empty and
the output free, the drain or the issue can always move.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - States
     - Rules fired
     - Time (2 threads, runs: model-1)
   * - ``read_protocol``
     - 11,536,292
     - 32,122,864
     - 103 s
   * - ``ingress_pipeline``
     - 8,249,576
     - 26,114,356
     - 67 s

Each model was seen to fail on planted faults, each made in a copy of the
model (runs: model-1). The trace length is the number of rules in the
counterexample and varies from run to run with the thread schedule.

.. list-table::
   :header-rows: 1
   :widths: 20 42 30 8

   * - Model
     - Planted fault
     - Failure
     - Trace
   * - ``read_protocol``
     - drain without the arrival check
     - read of an undefined byte
     - 3
   * - ``read_protocol``
     - arrival bit set by any completion
     - completion written to an arrived beat
     - 9
   * - ``read_protocol``
     - write header sent at the burst's first byte
     - deadlock
     - 9
   * - ``read_protocol``
     - open burst closed when the drain finishes
     - deadlock
     - 12
   * - ``read_protocol``
     - drain not stopped at a stopped descriptor's end
     - drain reached a beat of another descriptor
     - 13
   * - ``read_protocol``
     - reads split at 3 bytes, so two reads meet in one beat
     - read does not start at the next free beat
     - 8
   * - ``read_protocol``
     - tag freed at its first completion
     - tag reused before its last completion
     - 7
   * - ``ingress_pipeline``
     - drain without the arrival check
     - read of an undefined byte
     - 3
   * - ``ingress_pipeline``
     - arrival bit set at the lookup edge
     - drain reads the beat before its write lands
     - 7
   * - ``ingress_pipeline``
     - tag table written back from the staging stage
     - completion does not start at the next expected byte
     - 8
   * - ``ingress_pipeline``
     - error marks only the next beat of the read
     - engine hangs
     - 13

What the models found
~~~~~~~~~~~~~~~~~~~~~

Two faults came up while the message model was written:

- The open burst must be closed when the abort reaches the write builder, not
  when the drain has collected the descriptor's reads. With a burst that ends
  on a read boundary and the next read queued behind its write header, an
  error completion on the burst's read otherwise leaves the write waiting for
  payload that waits for the drain, which waits for the read behind the write.
- The drain must end a stopped descriptor exactly at its last issued beat and
  must not take the next descriptor's beats as its own, even when they have
  already arrived.

The planted faults confirm three rules of the cycle model:

- An error completion must mark every remaining beat of its read in one step,
  up to 16 beats in the block. Marking only the next one hangs the drain.
- The tag table update must stay inside the lookup stage. Written back one
  stage later, two split beats of one tag in consecutive cycles take the same
  position.
- The arrival bit must be set with the RAM write, not at the lookup. One edge
  early, the drain reads the beat in the cycle its write lands.

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

- A completion beat's first enabled byte is the read's next expected byte, and
  ``be`` is one contiguous run. Ingress places beats by the per-tag offset
  alone.
- The arrival bit is set when a completion reaches the beat's last lane or the
  read's end, which needs in-order bytes within a tag.
- The error mark is per ring beat, and the status detail is the first byte of
  the first marked beat.
- The issuer stops at the edge after an error is looked up. A read issued at
  that edge is still collected, and the drain takes the descriptor's end from
  the issue state from before the edge, which is final once the stop is set.
- No bypass from a freed tag or ring beat to issue in the same edge.
- The switch may hold a burst's payload until it has taken the header, or the
  header until it has the payload, but not both.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Core reset and the switch's discard of stale completions.
- PI bytes, sector boundaries and the realigners. In the message model the
  destination equals the source.
- Write-link back pressure: the message model's fabric always takes payload,
  and the cycle model has no write side. The ring-space argument of the header
  order rule covers it instead.
- More than two tags and two descriptors, descriptors over 5 bytes (message
  model) or 4 bytes (cycle model), and more than one completion in flight
  between the fabric and ingress in the message model.
- Header credits and the arbiter between engines. Both models have one engine.
- The header order rule's sector beats and PI. With the destination equal to
  the source, the message model checks only the bound at the burst's end, so
  it could not show that the first bound for check operations was too loose.
  The ``header_order`` bench run found it.

Testbench cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample has a case in the testbench, directed unless noted:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Case
   * - ``header_order``
     - a 4 KB burst needing eight 512-byte reads, ``fab_hdr_ready`` stalled
       after the first read header, fabric serving headers in order: the write
       header must follow the eighth read header
   * - ``errors``
     - aligned 4 KB copy whose first burst ends on a read boundary, the next
       read queued behind the write header at an in-order fabric, an error
       completion on the last read of the burst after some of its beats have
       arrived: the burst closes with ``be`` = 0 beats and the descriptor ends
       with status 1
   * - ``errors``
     - error completion on a descriptor's last outstanding read while the next
       descriptor's first read has fully arrived: the first status is 1, the
       second descriptor completes unchanged
   * - ``errors``
     - error completion as the first message of a 512-byte read: all 16 beats
       are marked and the descriptor ends
   * - ``reorder``
     - a completion split inside a 32-byte beat, with the rest of the beat
       delayed behind other tags: no byte of the beat leaves early
   * - ``reorder``
     - two split beats of one tag within one 32-byte address beat in
       consecutive cycles
   * - ``reorder``
     - a one-beat read answered as early as the fabric model allows while the
       drain waits on that beat
   * - ``alignment``
     - source offset 16 with the header port stalled after the first read:
       reads end on 32-byte boundaries and no byte is lost
   * - all runs
     - a tag reused by the next read soon after its last completion. There is
       no directed case for reuse in the very next cycle. The fabric model
       checks every reuse against the last completion.
