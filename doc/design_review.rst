Design review
=============

The architecture was reviewed before design work by reading it against the
requirements and working concrete cases through it. Every finding below was
shown with its failing case and is fixed in the specification unless marked
open. Rows 13 to 17 come from a second review of the same kind, rows 18 to 20
from the derivations of the specification, rows 21 to 24 from the protocol
models, and rows 25 on from the runs of the flow and the testbench. Rows A1
to A5 come from a review of the amendments made at the RTL freeze (size and
outline, the long write and header links, and the clock distribution).
The last column names the testbench run (``+test=NAME``) or the run record
that covers each row, and says where neither exists yet.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - A two-entry link slice in a ready loop of three or more cycles loses
       beats on a one-cycle ``fab_wr_ready`` stall, and a safe two-credit
       scheme runs at 1/2 to 2/3 of a beat a cycle.
     - high
     - Write and header links are credit links with stage FIFOs as deep as the
       loop (see row 17). The read link is one register, since the engine never
       stalls completions.
     - ``operations`` (random ready stalls, no beat lost or repeated),
       ``workload``
   * - 2
     - Each new descriptor costs a full fabric round trip of idle write link,
       about 0.82 beat a cycle on 32 KB descriptors, and staging mapped by
       source address blocks the next descriptor's reads.
     - high
     - Staging is a ring across descriptors, and each engine holds one
       descriptor ahead and reads it as ring space frees.
     - ``workload`` (window across descriptor boundaries)
   * - 3
     - A read holds staging for the round trip plus the block's own pipeline,
       so a 250-cycle round trip gives 0.93 beat a cycle.
     - medium
     - Round-trip limit derived as 230 cycles, 229 since the header port's
       output register (RTL freeze). The fabric model stays below it and
       prints its figure.
     - ``workload`` (120 to 150 cycles, bench-1)
   * - 4
     - Check and strip with 16-byte PI on 512-byte sectors writes at most
       0.970 beat a cycle at full read rate, and a write-link figure never
       measures strip's read side.
     - medium
     - The figure is each engine's busier link, asserted for every operation
       and PI size.
     - ``workload``, ``operations``
   * - 5
     - A drain waiting for every byte of a beat hangs on bytes the descriptor
       never reads (unaligned start, or 3 x 520 bytes from 0x0).
     - medium
     - A beat is marked arrived when a completion reaches its last lane or
       its read's end, and the drain clears the bit.
     - ``alignment``
   * - 6
     - An idle engine behind a closed root gate sees no clock edge during
       reset and keeps power-up or scan state, and its read stage leaves reset
       before it and can take a beat.
     - high
     - Root and internal gates are held open through reset and two edges
       after, the engine's link stages share its delayed reset, and the
       minimum reset length covers the whole chain.
     - ``core_reset`` (post in the first cycle after reset), ``idle`` (outputs
       quiet with no descriptor). The four-state reset simulation is not yet
       written.
   * - 7
     - A reset of one domain leaves the other side's FIFO pointer: a core
       reset alone replays descriptors and returns stale statuses, a
       management reset alone overwrites entries being read, and a four-cycle
       core reset is shorter than one ``mgmt_clk`` period.
     - high
     - Both FIFOs reset whole from either domain, transfers wait until both
       sides are out, the register port withholds ``ack`` for core-side
       targets, ``reset_seen`` is set, and both resets are at least 16 ns.
     - ``core_reset``, ``mgmt_reset``, ``resets_together``
   * - 8
     - A core reset clears the tag table with reads outstanding. A late
       completion for a reused tag lands in a new descriptor, and a half-sent
       burst joins the next one.
     - high
     - A core reset is a reset of the fabric links. The switch resets its
       queues with it, discards older completions and drops a burst without
       ``last``. Software stops the engines first when it needs the links.
     - ``core_reset`` (fabric model follows the same duties)
   * - 9
     - An error completion stops the in-order drain for good. Staging fills,
       no status comes and the root gate stays open.
     - high
     - The error retires the tag and marks the read's bytes, reads stop,
       reads in flight are collected, the burst closes with ``be`` = 0, and the
       status gives the source offset.
     - ``errors``
   * - 10
     - The shift-clock divider has no reset, so ``shift_clk_0`` first rises on
       one of four edges and four-state simulation gives unknown clocks.
     - medium
     - The divider is cleared while ``test_mode`` is 0, and the first shift
       edge is specified.
     - ``shift`` runs the specified start-up but does not check the edge. The
       scan shift simulation through every chain is not yet written.
   * - 11
     - With six engines at 2.5:1 the spine is 48 um, and its worst cut needs
       2,256 wires on 1,757 tracks.
     - medium
     - Six engines keep the 115 um spine. The die is built around it from the
       partition size, with end columns wide enough for 2.5:1.
     - the top's global route with six engines, not yet run
   * - 12
     - The top's committed logic is about 33,000 instances before its own
       control, and a second read-stage entry can never hold data within the
       five-cycle ingress limit.
     - medium
     - The read stage is one register, the top is budgeted after placement,
       and the engine-count decision uses placed counts.
     - top-synth-1, engine-place-1 (see row 30)
   * - 13
     - The fabric stalls the header port after four of eight reads, the
       engine queues its 4 KB write header ahead of reads 4 to 7, and a fabric
       that serves headers in order waits for that write's payload, which
       needs the reads behind it. The common header port stops every engine.
     - high
     - A write header follows every read header its payload needs, and each
       engine's header order is kept through the link and the arbiter. The
       ring holds one burst's source, so the needed reads can always issue.
     - ``header_order``
   * - 14
     - In check and remap a sector returns another sector's data with a wrong
       reference tag and a good guard. Streaming on would write the remapped
       tag and make bad data look valid.
     - high
     - A failed sector never has its PI written. The descriptor ends at that
       sector with code 2, 3 or 4 and the sector index, and the destination
       bytes written are specified.
     - ``errors``
   * - 15
     - With a source offset of 16, one ring beat holds the end of read 0 and
       the start of read 1. If read 1 is delayed, the beat drains before read 1
       arrives and its bytes are lost.
     - high
     - Every read but a descriptor's last ends on a 32-byte boundary, so no
       ring beat belongs to two reads.
     - ``alignment`` (offset 16, header port stalled)
   * - 16
     - 4,096 bytes written at 0x1F80 as one burst crosses 0x2000, which a PCIe
       receiver rejects.
     - high
     - Bursts split at 4 KB destination boundaries. The fabric model checks
       every write header.
     - ``alignment``, ``header_order``
   * - 17
     - Three write credits cover a four-cycle loop, because the registered
       credit pulse was left out, and limit an engine to 0.75 beat a cycle.
     - high
     - Four credits and a four-entry write FIFO. The fourth entry adds 1,734
       flops to the top with six engines, counted in its size and chains.
     - ``workload`` (0.9834, bench-1), top-synth-1
   * - 18
     - The top's 15,700 flops on 34 chains average 462 flops, over the
       450-flop limit.
     - medium
     - With six engines the top has an estimated 13,000 flops on 31 chains,
       about 420 a chain.
     - the top's chain check after its placement with six engines, not yet
       run
   * - 19
     - The spine's worst cut, with the descriptor bus, status and scan wires
       counted, is about 3,276 wires, 78% of the M4 and M6 tracks, above the
       first estimate.
     - medium
     - With six engines the worst cut is 2,556 wires, 61%. The spine levers
       stay in order (taller spine, then a header chain).
     - the top's global route with six engines, not yet run
   * - 20
     - ``test_mode`` rises with ``test_clk`` stopped, so the divider's clear
       synchronizer was never clocked and the first shift edge is unknown.
     - medium
     - ``test_clk`` must run for three rising edges with ``test_mode`` low
       first. Stated in the interface and integration notes.
     - ``shift`` (runs ``test_clk`` with ``test_mode`` low first)
   * - 21
     - An error on the read that fills an open burst, with the next read
       queued behind that burst's write header at an in-order fabric. If the
       burst closes only when the drain has collected every read, the write
       waits for payload that waits for the read behind the write.
     - high
     - The write builder closes the open burst as soon as the abort reaches
       it.
     - ``errors`` (in-order fabric)
   * - 22
     - An error stops a descriptor while the next descriptor's beats have
       already arrived. A drain that does not know where the stopped
       descriptor ends takes them as its own.
     - high
     - The drain ends a stopped descriptor at its last issued beat, taken from
       the issue state once the stop is set.
     - ``errors``
   * - 23
     - An error completion marks only the next beat of a multi-beat read, and
       the drain waits for ever on the rest.
     - high
     - The error marks every remaining beat of the read at once.
     - ``errors`` (error as the first message of a 512-byte read)
   * - 24
     - Two split beats of one tag in consecutive cycles, or a completion that
       finishes a beat the drain is waiting on, meet a tag table or arrival
       bit updated one stage late.
     - high
     - The tag table is read and written in the lookup stage, and the arrival
       bit is set at the RAM write edge. RTL assertions hold both.
     - ``reorder``
   * - 25
     - A check-and-strip burst ends inside a sector's last data beat. Its
       header is released at the burst's end plus one PI a sector, before the
       read holding that sector's PI, which the last data beat waits for. An
       in-order fabric holds the read behind the write header and the block
       hangs.
     - high
     - The bound is the end of the sector beat holding the burst's last byte.
       For check operations it is the end of the sector's PI when that beat is
       the sector's last or the burst ends in the PI, and for insert the end
       of the sector's data when the burst ends in the PI.
     - ``header_order`` (found there, bench-1)
   * - 26
     - ``IDENTITY`` read at byte address 0x003 returns 0, because the register
       port decoded address bits 1:0, which the interface ignores.
     - low
     - The port drops address bits 1:0.
     - ``idle`` (found there, bench-1)
   * - 27
     - A management reset from a random start state lets ``STATUS_POP``
       return a status that no engine wrote.
     - high
     - The RTL behaves as specified, and the faults were in the bench. It
       now ignores the read data of a request that a management reset
       abandoned, takes the status of a descriptor whose post a reset cut
       (the descriptor may already have been on offer to an engine), and
       matches a status popped in a core reset's first cycles as of its
       ``ack``, judging its detail only when no reset came between the pop
       and the detail read.
     - ``mgmt_reset``, ``core_reset``, ``resets_together``, each with
       ``+seed=1`` to ``+seed=30`` added: none of the 90 runs fails on these
       faults, against 6 before the fix (bench-3). ``mgmt_reset`` now fails
       on row 32 alone.
   * - 28
     - Check and pass with 8-byte PI on 4,096-byte sectors gives 0.974 beats
       a cycle on a seed outside the committed set, below the 0.98 bound.
     - medium
     - Reads are paced to one beat a cycle with a 48-beat burst, a cold drain
       waits 31 cycles after its first beat, and the write builder keeps a
       one-burst record so payload runs on during header work. Every
       operation, PI size and sector size now sustains at least 0.9958 over
       seeds 1 to 6 (bench-2).
     - ``workload``, ``operations`` (bench-2)
   * - 29
     - The partition's 9,981 scan flops on 16 chains give 624 flops a chain,
       over the 450-flop limit.
     - medium
     - 24 engine chains of about 416 flops and 35 top chains, 179 scan ports
       (31 top chains took 486 and 487 flops on top-route-11).
     - floorplan check (found there, engine-place-1)
   * - 30
     - The partition synthesizes to 2.2 times the planned cell area and
       places at 56,053 instances, so eight engines and the top come to about
       485,000 instances against 228,000.
     - high
     - Six engines, about 370,000, the nearer count and the planned
       alternative. The partition grows to about 204 x 102 um and the die is
       derived again.
     - engine-synth-1, engine-place-1
   * - 31
     - The top's status path runs from the link stages' status registers in
       the end columns through the round-robin pick and the data mux into the
       status queue's entries, and the take returns to the link stage in the
       same cycle. After placement it misses by 441.5 ps.
     - high
     - Each engine's status is loaded into a slot of its own in
       ``completion_status``, and the take goes back from a register a cycle
       later. The pick and the queue write then read only local registers.
     - ``workload``, ``errors``, every reset run (status order and loss),
       top-place-3
   * - 32
     - A management reset with the status queue full (eight statuses waiting,
       none popped) and four more descriptors done loses all twelve
       statuses. Only the eight in the queue may be lost, so four must come
       back, and software waits for ever on the other four ids. The link
       stage's status register and the collector's slot, where those four
       wait, are cleared with the queue.
     - medium
     - The link stage's status register and the collector's slot are cleared
       by a core reset only. A slot holds its status through the queue clear
       and pushes it when the clear ends.
     - ``mgmt_reset`` (found there, bench-3; passes after the fix).
       ``core_reset`` and ``resets_together`` run the same step and pass.
   * - 33
     - The scan reorder after the partition's clock tree moves the input of
       the buffer that leads to a chain's scan output. On chain 0 that buffer
       also fed logic, so ``u_completion_ingress/lookup_be[26]`` took its data
       from ``tag_left[16][1]`` instead of ``rd_be_q[26]`` in the routed
       partition. Equivalence names the register, and the workload fails on
       the final netlist.
     - high
     - Fixed in the flow: only a buffer whose output reaches the port and
       nothing else may take the new last flop. The partition rebuilt from its
       floorplan passes equivalence, the RTL comparison, the gate-level runs
       and power under the sign-off command.
     - engine-route-1 (found there by the sign-off command's equiv and power
       checks), engine-route-2
   * - 34
     - The hold ECO on the routed partition stops in detailed routing on a pin
       of an untouched cell beside a new buffer without an access point
       (DRT-1231): twice on scan enable pins, then, with the scan enable tree
       routed again, on a data pin.
     - medium
     - Fixed. The ECO locks every existing cell around legalization, so only
       the new buffers move, and routes the changed nets again: two rounds
       routed with no violation, and the second is the hand-off (setup +5.9 ps,
       hold +6.1 ps under the sign-off command). The flow also takes hold with
       12 ps to spare at the tree, so the ECO has little to do.
     - engine-route-1, engine-route-2 (engine-eco-1 and -2)
   * - 35
     - The top's scan and register nets run from the centre of the north edge
       across the middle north partition on M7 alone, and global routing
       leaves about 10,000 tiles overflowed there and at the partition edges.
     - high
     - Partly fixed. The scan and register ports stand over the end columns
       (top-cts-2); the bands beside the partitions are closed to placement
       after global placement, and each legalization first moves cells out of
       the bands and off the partitions, toward the spine (top-route-3, whose
       global route still overflowed by 13,776, most of it horizontal in the
       115 um spine, and about 700 where the clock, reset and test nets from
       the centre of the north edge crossed the middle north partition below
       M7). The spine is now 160 um tall, the clock, reset and test pins move
       over the channel between the north row's west and middle partitions
       after global placement, and global routing runs ten congestion
       iterations: it leaves no overflow (top-route-4). With the gathered
       squares at density 0.35 and six detailed route iterations, 488
       violations are left (1,830 after four in top-route-4), and 493 of the
       route report's 494 markers stand in the descriptor dispatch's square
       (top-route-5). With the dispatch's square at 0.25, six iterations
       leave 19 violations, 10 in the status square, 8 in the dispatch's and
       one elsewhere, and LVS finds 4 shorts in place of 56 (top-route-6,
       top-signoff-4). Open: the router's last violations need the ECO
       stage's route or less density in the status square.
     - top-route-1, top-route-2, top-route-3, top-route-4, top-route-5,
       top-route-6
   * - 36
     - After the top's tree and its repair (top-cts-1), setup misses by
       253.5 ps on 2,459 endpoints. The worst are clock gate enables: each
       partition's root gate stands at its clock pin, where the clock arrives
       about 320 ps before the registers inside, while the enable comes from a
       register at the top's register latency. Paths from a partition to a
       link stage in the far end column (engine 1 to the east write links,
       the west read links to engine 5) also cross the die in 45% of the
       period.
     - high
     - Partly fixed, without an RTL change. Each gate's enable cone, back to
       its registers, is placed in a row beside the gate, and the read stages
       of engines 2 to 5 each get a region 38% of the way from the west edge
       to their partition: neither family is among the failing paths after
       placement (top-cts-3). Left to placement, the read stages had gone beside
       their partitions and the inputs missed by 367 ps instead (top-cts-2).
       Open: with the register port's pins at the west end, the completion
       status queue went west of the status slots, and the path from a slot
       through the round-robin pick to the queue misses by 198 ps after the
       tree (top-cts-3); after placement the write link's data outputs
       missed their port budget by up to 129 ps. With the taller spine the
       status path missed by 536.9 ps after placement; the completion status
       and the descriptor dispatch are now drawn after global placement into
       squares at the mean position of the engine pins they serve, and the
       placement misses by 59.9 ps, the tree stage by 106.6 ps
       (top-route-4). Regions for the western engines' write and header
       stages 38% of the way from the east edge, as the read stages have,
       were tried and taken out: before the placement's repair they read
       -248.5 ps against -111.1 ps, since the stages' outputs to the east
       ports then missed their output budget by up to 277 ps (top-route-5).
     - top-cts-1, top-cts-2, top-cts-3, top-route-4, top-route-5
   * - 37
     - The top's chains join core-clock and management-clock flops. In shift
       mode both trees carry ``shift_clk_0``, but the management tree arrives
       about 600 ps before the core tree, so the hold repair after the tree
       leaves shift hold misses of up to 830 ps (at a status slot's scan
       input) after 10,585 hold buffers.
     - high
     - Fixed in the flow. The management tree's root is delayed until its
       registers' mean ``shift_clk_0`` arrival meets the ungated core
       registers' (723.5 against 738.1 ps at SS, top-cts-3). Balanced first on
       the functional clocks' arrivals it overshot by about 490 ps in shift
       mode, since the two muxes take the shift clock over different wires
       (top-cts-2).
     - top-cts-1, top-cts-2, top-cts-3
   * - 38
     - The descriptor staging registers and ``STATUS_DETAIL`` have no reset,
       while the interface gives them a reset value of 0. From a random start
       the ``idle`` run reads random values from ``DESC_SOURCE_LOW`` to
       ``DESC_REMAP_HIGH`` after reset, on the synthesized and the final
       netlist.
     - medium
     - The registers are reset: their clock gates open while the management
       reset is asserted, and the reset loads zeros.
     - ``idle`` from random starts (found by the sign-off command's gate-level
       runs, engine-route-1; passes on RTL with ``+verilator+rand+reset+2``
       and three seeds)
   * - 39
     - In the staggered-shift run on the partition's final netlist, the
       partition's outputs carry chain data, and the link stages' RTL
       assertions on them fire (``header_link_stage``, at 250 ns).
     - low
     - The link stages' checks are disabled while ``scan_en`` is high. The
       shift run then passes on the final netlist (a rebuild of the sign-off
       command's own power run).
     - ``shift`` on the final netlist (found by the sign-off command's power
       run of ``copy_engine_shift``, engine-route-1)
   * - 40
     - The partition's static drop reaches 0.657% on VDD and 0.686% on VSS at
       the staging macros of the first row, against 0.6%, fed from its 19 M6
       pin shapes.
     - medium
     - Fixed in the flow, not in the hand-off. engine-route-3 routes the grid
       with M5 and M6 straps at 2.7 um and the macros' own M5 straps: the
       command reads 0.36% on VDD and on VSS in the functional workload
       (2.49 and 2.52 mV, 38 pin shapes) and 0.075% and 0.078% in the shift
       workload. The hand-off engine-eco-3 keeps the figures above until
       engine-route-3's ECO routes. The drop map (engine-ir-1) puts every worst node in the macro
       row: the M5 straps at 5.4 um cross some macros once per net, so one
       strap feeds a macro through six M5 to M6 vias (about 1.2 mA each), and
       most of the drop is along the macro's M4 bars and that strap (4.60 mV
       falls to 1.40 mV with M4 and M5 taken as ideal). Next in line are
       clock buffers in the macro channels, 1.2 um along the M1 and M2 rails
       from their via stacks (4.49 mV). A grid with M5 straps at 2.7 um and
       straps of the macros' own, joined to M4 and M6, read 0.34% and 0.35%
       on the present layout with the command's solver settings, run by our
       own script; it is not yet routed or signed off, and its detailed
       route had 2,843 violations after its second iteration (2,081 on the
       present grid) when it was stopped.
     - engine-route-2 (sign-off command's ir check), engine-ir-1, engine-route-3
   * - 41
     - Five of the 30 mutants drawn over the partition survive every bench
       run, one short of the bar of 26. None changes a port from any state
       reachable after reset with legal inputs. ``length_ready`` is set two
       cycles after a descriptor opens, and the parameter step of its first
       burst comes a cycle later at the earliest, while ``params_owed``
       holds back the next descriptor (1). The read input register reloads
       what the read stage holds, since that stage changes only with a beat
       that the engine takes (8). The drain never passes an unarrived beat,
       and the second mark group lies after the failed read's first
       unarrived beat (18). The drain entry queue allows at most 17 reads
       outstanding, so all 32 tags are never busy; a probe over all 11 bench
       runs peaked at 16 (22). Every flush step ends a descriptor, and the
       next start beat clears the residual flag (29). In the control draw,
       102 changes only tag 22, which is never allocated, and 105 drops a
       reset that the unit's own path replaces within two cycles.
     - low
     - Open, and stands: no test can catch them. The ``errors`` run catches
       control mutants 96 and 104 (mutant-tests-2). The five survivors were
       then taken through core, management and both resets stepped over a
       descriptor's life, fabric errors at any byte, failed PI checks, ready
       stalls, both PI sizes, every operation, back-to-back descriptors,
       split and reordered completions and the deepest read backlog. With
       the block built twice, once with the command's mutated partition, no
       port differed in any of 17 runs, and probes in every engine never met
       a survivor's condition (mutant-tests-3). The main draw stays at 25 of
       30 against the bar of 26. No proof of our own was run.
     - ``errors``, mutant-tests-2, mutant-tests-3 (``signoff run --only
       lock,design,bench,mutants``; paired and probed scratch builds)
   * - 42
     - The top's hold repair after the tree chased misses that no sign-off
       corner has. With both corners in one session, a generated clock takes
       the slow corner's latency up to the divider at the fast corner too, and
       with ``scan_en`` free the flow timed the partitions' outputs into the
       top's D pins on ``shift_clk_0``, where the partitions take the phase
       straight from their muxes. The repair stopped at its buffer limit twice
       (14,589 buffers, up to 355 ps left).
     - medium
     - Fixed in the flow: after the tree the shift phases are clocks of their
       own at the mux inputs (since row 55, at the pin that drives those
       inputs), and shift mode's paths to scan flops' D pins and to the
       partitions' functional inputs are dropped before the repair, as the
       shift constraints drop them (row 61). The repair then finished with
       the earlier form of that drop, on the paths from the partitions to
       the shift clocks (15,694 buffers, top-cts-3).
     - top-cts-3, top-route-13
   * - 43
     - A leaf of the partition's tree served registers up to 98 um away, and
       one read 67.7 ps of clock slew at TT, against 60 ps.
     - low
     - Fixed. A buffer of its own halfway along the wire mended the slew but
       pushed the port register past the port skew limit (engine-eco-1). A
       move to the nearest leaf of the same tree left one pin at 67.4 ps
       (engine-eco-2), since the search matched the tree's bracketed name as
       a pattern and found no leaf (engine-ir-1). The ECO now gives such a
       pin a copy of its leaf buffer, driven from the leaf's input and placed
       halfway to the register. The sign-off command reads 38.9 ps at the
       worst register clock pin and 33.4 ps of port skew at FF; the reroute
       left one scan input 0.9 ps short of hold at FF, which stays open
       (engine-eco-3).
     - engine-route-2, engine-eco-1, engine-eco-2, engine-ir-1, engine-eco-3
   * - 44
     - The top's sign-off configuration listed no clock domain crossing, so
       the crossings check found 1,615 unlisted (top-signoff-1, shift
       workload run).
     - medium
     - Fixed: the reset synchronizers, the control synchronizers, both FIFOs'
       Gray pointers with their queue clears, the FIFO words (qualified) and
       ``scan_in`` into the partitions (static) are listed with their
       reasons, and ``signoff run --only crossings`` passes on the routed
       top.
     - top-signoff-1
   * - 45
     - The bands beside the partitions lose their tap cells when they are
       closed to placement, but the filler step still fills their rows: 406
       fillers stand up to 222.4 um from a tap.
     - low
     - Fixed. The bands' rows are cut at the bands' edges when they are
       closed (top-route-4: 66 rows cut), and each cut row end now gets a tap
       cell (top-route-5: 132). The placement check passes and no n-well
       lacks a tap in layout versus schematic (top-signoff-3); in
       top-signoff-2, 412 cells on the channel's short row segments had no
       tap.
     - top-signoff-1, top-route-4, top-signoff-2, top-route-5, top-signoff-3
   * - 46
     - The staggered-shift workload fails on the top's final netlist: the
       partitions run as RTL beside a gate-level top whose link-stage flops
       shift, so a partition counts the credits and ready beats that the
       shifting stages present, and its assertions fire (the write builder's
       credit bound at 226 ns; ``a_read_ready`` in the gate-level runs). Power
       and drop in that workload are not measured.
     - medium
     - Fixed: the partition's assertions are functional invariants and now
       stand down while ``scan_en`` is high, as they do in reset; no logic
       changed. Every gate-level run passes on top-route-3's final netlist
       (gatesim-shift-1).
     - top-signoff-1, gatesim-shift-1
   * - 47
     - ``test_mode`` reaches the partitions' clock muxes from the centre of
       the north edge unbuffered, with 3.1 ns of slew at SS against 320 ps.
     - medium
     - Fixed: the net is held constant until the tree is built, and a design
       repair now runs once it is free (top-route-4: 53 buffers on 33 nets);
       ``test_mode`` is no longer among the slew misses (top-signoff-2).
       Still open: 325 pins over 320 ps at SS, worst 584.2 ps at a link
       stage's input on engine 1's link (375 and 557.0 ps in top-signoff-3);
       the ECO stage's slew repair took 463 pins over to 99 in the flow's
       view of top-route-5 (top-eco-trial-2), but has not yet routed a top.
       On top-route-7 the ECO stage, routed, took the command's slew misses
       at SS from 573 to 99 pins and the capacitance misses from 5 to none
       (top-eco-1, top-signoff-7). Still open: 99 pins at SS, worst 469.8 ps
       at a wire buffer's input, then the scan enables of engine 0's east
       header stage. A probe of top-eco-2's global-route database with
       top-route-7's SPEF found why the ECO leaves them: the scan enable net
       of that stage (31 loads, one BUFx16f) reads 452 ps at WC from the
       SPEF, but the ECO's design repair runs with no estimated parasitics
       (EST-0027) and so judges slew by the wire load model, without the
       wire; it repaired 323 nets of the 675 pins that the timer showed over.
       Placement estimates are no way round it: a second probe, on
       top-route-7's database, read that scan enable at 163.7 ps from them
       (27 pins over in all) against 451.6 ps from the SPEF, so the routed
       wires are far longer or more resistive than the estimate, as on the
       long links (row 48). A repair that reads the SPEF's slews and buffers
       the far loads itself is the next step for the ECO.
     - top-signoff-1, top-route-4, top-signoff-2, top-signoff-3,
       top-eco-trial-1, top-eco-trial-2, top-signoff-4, top-eco-1,
       top-signoff-7, top-eco-2
   * - 48
     - Flat timing on the routed top misses by 463.5 ps at SS on the
       descriptor data from the dispatch to the easternmost partitions, and
       hold by up to 253 ps, with the hierarchy's clock arrivals 259.8 ps
       apart at SS.
     - high
     - Open. With the dispatch and the status gathered at their engines'
       pins, flat setup misses by 252.2 ps and hold by 170.0 ps at SS
       (top-signoff-2). The worst setup paths now run from the western
       engines' write and header valids to their stages' clock gate enables
       in the east column, across the die in one cycle. Regions part of the
       way for those stages failed the output budget instead (row 36). On
       top-route-5 flat setup misses by 299.6 ps and hold by 135.2 ps at SS,
       the core tree spreads 171.2 ps across the hierarchy (233.6 ps
       before), and the command's hold at SS and FF improves to -127.1 and
       -126.9 ps (top-signoff-3). The tree stage now delays each early leaf
       buffer to its tree's median, which in a trial took the core tree's
       spread at SS from 150.5 to 88.5 ps before routing (top-route-5). The
       ECO stage's hold repair took SS hold from -170.0 to +6.1 ps in the
       flow's view (top-eco-trial-1), but its incremental global route did
       not finish. Open: the western valids to the east stages' gates need
       a change in the link stage or its clocking, and hold a routed ECO. The
       link between engine 0 and its east stages misses both ways in one
       cycle (its valids by 220.9 to 266.8 ps, the stage's credit back into
       the engine by 46.2 ps, top-signoff-3), so a relay register on the write
       and header links, with one more credit in the engine (six write
       credits, now that a write credit returns from the port) and one more
       entry in each stage, is the fix we see; it changes the partition's
       RTL and the specification's credit counts. The header arbiter's chain
       cannot take the header stages west instead, since each merge takes
       its grant back from the next column within the cycle. On top-route-6,
       whose tree stage delays the early leaves, engine 0's header valid
       reads -69.0 ps and its write valid -232.4 ps, and flat timing puts
       the credit back into engine 0 at -144.4 ps; flat setup -265.2 ps and
       hold -178.6 ps at SS (top-signoff-4). On the current RTL the worst
       link path before the ECO is engine 0's write data into its write
       stage, whose entries stand about 735 um east of the engine's pins:
       -109.4 ps at SS through seven BUFx16f (top-route-12). On top-eco-3's
       layout flat setup at the partitions' boundary reads -119.5 ps at SS
       and flat hold +14.6 ps at SS and -11.6 ps at FF in the functional
       mode (top-signoff-10).
     - top-signoff-1, top-signoff-2, top-route-5, top-signoff-3,
       top-eco-trial-1, top-signoff-4, top-route-12, top-signoff-10
   * - 49
     - In shift mode 28 register clock pins have no clock: the setup repair
       after the tree copied the management clock mux
       (``clone_1_u_clock_control/u_mgmt_mux/u_cell``) and moved part of its
       load to the copy, and the shift clocks are created on the original
       mux's inputs.
     - high
     - Fixed. The copy is the tree builder's, not the repair's: its clock
       gater cloning copies a gater whose loads stand in clusters far apart,
       and skips a gater that is fixed in place (top-route-5, where the copy
       stood before the repair ran). The tree stage now fixes the eight clock
       muxes in place before the tree builder runs; in a trial of that stage
       on top-route-5's placement no copy was made, and the management
       clock's registers spread 87.6 ps at SS in place of 197.7 ps. The
       repair after the tree also keeps the muxes and gates. In top-route-6
       the tree builder made no copy (88 clock cells), and the constrained
       check passes (top-signoff-4).
     - top-signoff-2 (constrained), top-route-5, top-route-6, top-signoff-4
   * - 50
     - The static drop on VDD reaches 57.4% at the top's cells in the spine's
       northernmost row under the north partitions, with an average of 0.24%;
       on VSS 2.19% at the middle north partition.
     - high
     - Partly fixed. The spine's M5 straps stopped one rail short of the row
       beside each partition, at the partitions' grid halo of 1.08 um, so
       that row's VDD rail fed from the channels alone. With the halo halved
       the straps reach it (top-route-5), and the drop reads 1.944% on VDD
       and 2.187% on VSS, both at the north partitions (top-signoff-3). Open:
       the worst drop is now in the partitions, which the top feeds through
       M7 to M9 (the partition alone reads 0.657% and 0.686%, row 40), over
       the limit of 1.8%. Those figures counted each partition at 26.5 mW,
       its shift run's power; the command gives a hardened block its own
       run's power, and with engine-eco-3's functional run it counts 76.5 mW.
       With M7 straps at 3.6 um over the partitions (top-route-6) the drop
       reads 4.66% on VDD and 4.19% on VSS at the partitions' pins, and up
       to 2.2% at the top's own cells beside them (top-signoff-4). The grid
       above the partitions must carry about three times the current it was
       sized for: bumps, M8 and M9 straps and the partitions' own pins. With
       M8 and M9 at their widest (2.0 um on a 6 um pitch) and M7 at 1.8 um
       over the partitions, the routed top reads 1.84% on VDD and 2.36% on
       VSS at the middle south partition (top-route-7; the command's own drop
       script by hand, top-signoff-5), and the command's own run reads the
       same on the ECO's layout (1.85% and 2.36%, top-signoff-7). Open: the
       current crosses each
       partition east to west on M8 and on the partitions' own M6 pins, so
       those pins, and the bump array's alignment to the partitions, are the
       next levers.
     - top-signoff-2 (ir), top-route-5, top-signoff-3 (ir), top-route-6,
       top-signoff-4 (ir), top-route-7, top-signoff-5, top-signoff-7 (ir)
   * - 51
     - The tree stage's view of the top passes the western engines' valids
       to their east stages' gate enables (+17.5 ps at SS on engine 0's header
       valid), and the routed top misses them by 272.3 ps. The global router
       puts much of the long link nets on M2 and M3: of the six repeated
       segments of that path, three run 56 to 86 um on M2, one of them with
       no wire above M3, while the placement and tree estimates use one
       averaged wire.
     - high
     - Open. The flow's global route with resistance-aware layer assignment
       was tried on top-route-5's tree database and stopped after 25 minutes
       in its seventh congestion iteration, where the stock route took 7
       minutes 43 seconds in all (top-route-6). The repair after the tree
       needs a wire estimate of the layers that the router gives these nets,
       or the router must keep them on M4 and M6.
     - top-route-6 (probe of top-route-5's tree and final databases)
   * - 52
     - The hold repair after the top's tree visits each failing endpoint once
       and stops with up to 98.7 ps left (14,614 buffers, top-route-6; 94.7
       ps in top-route-5). The sign-off command then reads about -127 ps at a
       partition's status outputs into its link stage, which the tree stage's
       own view already showed at -123.1 ps.
     - high
     - Open. The weak cells barred by the flow's ``*xp*`` pattern include the
       hold buffer cells (HB1xp67 to HB4xp67). With those freed, the tree
       stage on top-route-6's placement left -36.0 ps with 10,930 buffers
       (top-route-6, trial); the flow frees them for the next top run. The
       ECO stage keeps them barred, since with them its repair stopped at
       -60.2 ps against +6.0 ps without (top-eco-trial-2). Freed in every
       stage, they went into synthesis and the port buffering, and the move
       of port buffers to their pins missed them (setup -711.4 ps after
       placement, top-route-7's first try), so only the tree stage frees
       them. There the hold repair ended at -61.6 ps with 11,320 buffers
       (top-route-7). The ECO stage on top-route-7, routed, then took the
       command's functional hold to -2.0 ps at SS, -19.4 ps at TT and
       -34.2 ps at FF (from -59.7, -65.4 and -77.1 ps) with 3,851 buffers
       (top-eco-1, top-signoff-7). Open: 58 endpoints at FF, on engine 0's
       read stage inputs from the fabric ports, where the ECO's repair
       stopped at -22.6 ps in its own view.
     - top-route-6, top-eco-trial-2, top-route-7, top-eco-1, top-signoff-7
   * - 53
     - The partition's ECO repairs hold to its margin in its own view, and
       sign-off finds one scan input short by more than the margin: 0.9 ps
       with a 6 ps margin (engine-eco-3), 3.9 ps with 10 ps (engine-eco-4),
       where the capture clock's leaf takes 60.6 ps with 19 loads.
     - medium
     - Closed on the rebuilt partition, cause not found. On engine-route-3
       the ECO at a 6 ps margin leaves hold at +5.2 ps at FF, +8.7 ps at TT
       and +11.2 ps at SS under sign-off, on a read data input, and no scan
       input among the worst (engine-eco-5). Why the flow's view and
       sign-off's disagreed on engine-eco-3's scan input was not found.
     - engine-eco-4, engine-eco-5
   * - 54
     - The top's tree brings the partitions' clock pins to 630.2 to 672.2 ps
       (WC), 42 ps apart, where top-route-6's were 8 ps apart, and the core
       tree's mean stands 55.6 ps later.
     - medium
     - Fixed in the flow, not yet in a routed top. The tree stage counted its
       chains in front of the early partitions' clock muxes at a nominal
       18 ps a buffer, where one buffer there takes 31.4 to 44.8 ps from the
       slow edge of the long wire to the mux, so the earliest pin took two
       and ended latest. The stage now puts one buffer in front of the
       earliest pin, measures it, and counts the chains with that step: on
       this run's placement the pins stood at 625.6 to 636.5 ps, the core
       tree's mean at 990.3 ps, and setup and hold after the repair at
       -124.6 and -54.3 ps with 2,873 hold buffers (-134.5 and -61.6 ps with
       11,320 in the run).
     - top-route-7 (tree stage and a trial on its placement)
   * - 55
     - Sign-off's shift-mode hold misses by 219.1 ps at SS from the core
       tree's link stages to the register port's scan inputs (top-signoff-5),
       where the flow's own view of the routed top read no such miss. The
       flow created each shift phase at its clock muxes' inputs, so it left
       out the wire from the divider to each mux: the long wire to the
       management clock's mux, with a repair buffer on it, brought the phase
       there 154 ps after the core clock's mux. The tree stage then balanced
       the management tree against the core tree on that view, and its chain
       behind the management mux put the management registers at 775.6 ps
       against the core registers' 584.4 ps (SS).
     - high
     - Fixed in the flow. Each phase now starts at the one pin that drives
       all of its mux inputs, found by walking back through buffers, and the
       flow's view of top-route-7 then reads -219.1 ps on that path, as
       sign-off does. The ECO stage takes buffers out of the chain behind the
       management mux until the two trees' shift-mode means meet (six of
       nine, 32.6 ps each: 585.4 against 584.4 ps), which leaves -59.7 ps at
       SS before its hold repair; the tree stage balances on the same view
       from the next top run on.
     - top-eco-1 (the ECO stage's log), top-signoff-7 (the command's shift
       hold at SS from -219.1 to -199.7 ps, the worst now on another path,
       row 56)
   * - 56
     - On the ECO's layout the command's worst shift-mode hold is -199.7 ps
       at SS from the top's ``scan_in`` ports into engine 4's scan inputs (78
       endpoints; -117.0 ps at FF), a path that the flow's hold repair never
       saw: the flow reads the functional SDC, which bounds the scan ports by
       a maximum delay and drops their hold, while sign-off's shift mode
       gives each ``scan_in`` a minimum input delay of 0 against its phase's
       mean arrival.
     - high
     - In the flow's ECO. The ECO gives the scan ports the shift mode's
       budgets in place of the functional SDC's bound and hold exception,
       counted as sign-off counts them: from the phase's mean arrival at the
       top's registers, or, for a phase that reaches none (engines 2 to 5),
       from the engine's clock mux input, where sign-off defines the phase.
       The ECO now reads -221.6 ps at WC on these paths before its repair and
       repairs them to +6.0 ps (top-eco-2, global route). The tree stage
       reads its constraints twice in one session, and neither an exception
       nor a port's input delay with a reference pin can be taken back there,
       so it now reads the scan ports with neither first and with the budgets
       at its second read. That sequence was run in a probe on top-eco-2's
       global-route database (engine 4's scan inputs at +77.9 ps on its
       global-route parasitics, no error), not yet in a tree stage. Sign-off
       of top-eco-2's layout: shift hold at SS -35.5 ps (11 endpoints, was
       -199.7 ps and 78), engines 4 and 5 pass; the worst is engine 3's scan
       inputs, since sign-off launches a phase's inputs from the earlier of
       its two engines' mux inputs, and the ECO had counted each engine from
       its own. The constraints now take the earlier one; with sign-off's
       SPEF the flow then reads -35.5 ps at WC on that path, as sign-off does
       (a probe). Open until the ECO runs again with it.
     - top-signoff-7, top-eco-2, top-signoff-9
   * - 57
     - The tree stage's slew pass named each copied clock buffer's net after
       the buffer. An extracted node of such a net (``name:index``) also reads
       as a pin of the buffer, so the SPEF reader dropped 47 nets' nodes with
       a warning (STA-1652), the partition's ECO saw hold at -24.5 ps where it
       is -2.6 ps, and the sign-off command's gate-level netlist could not be
       read (a cell and a wire of one name).
     - high
     - The copies' nets now carry the suffix ``_net``, the partition's ECO
       renames such nets and reads a copy of the SPEF whose name map
       follows, and the project's scripts that read parasitics fail on a
       design with such a net (``check_parasitic_names``), seen to fail on
       engine-route-3's layout.
     - engine-route-3
   * - 58
     - The partition's ECO on engine-route-3 stops in its detailed route on
       one scan flop's SE pin, with no access point (DRT-1231), in two tries,
       the second with a free site beside every new cell.
     - medium
     - Closed. Rerouting the neighbours' nets did not help, and neither did
       rerouting each failing pin's net: the router then stopped on the next
       such pin (the SE pins of three flops, then an SI pin). The ECO now
       removes every signal net's wires after its repair and routes them
       again from their global route, with the cells where they stand: one
       attempt, clean, 1 h in all (engine-eco-5).
     - engine-route-3, engine-eco-5
   * - 59
     - On the current RTL's routed top every corner and mode fails the
       constraints' 72 ps clock path transition: 255.4 ps at func SS at the
       core clock trunk's copy, driven straight from the ``core_clk`` port
       over about 200 um, 252.9 ps at the management clock's first buffer,
       and 134.1 ps behind a delay chain's BUFx4 that the balancing put in
       after the tree stage's slew pass.
     - high
     - The management tree's nets read 2.3 to 2.6 times their tree stage
       estimate after routing, which took M5's wire resistance; the
       platform's clock wire resistance is 2.7 times that. The slew pass now
       reads the clock wires at the platform's resistance, gives an input
       clock port over its target a BUFx24 at its pin, and runs again once
       the balancing is done: the next routed top read 89.1 ps at SS with 7
       pins over, five on a delay chain whose BUFx4 the pass had split into
       BUFx4 copies (top-route-12). The top's ECO now holds every clock tree
       pin to 60 ps on the routed parasitics, sizing up the driver of an
       over net, splitting a net whose driver is already the largest buffer,
       and buffering the shift clock divider's flop. Closed: on its layout
       every clock tree pin is within 72 ps at every corner in both modes,
       worst 58.5 ps at SS (top-signoff-10), and the sign-off command's
       clock slew at the clock pins reads 35.6 ps at TT against 60 ps.
     - top-route-11, top-route-12, top-signoff-10 (``make clock-slew`` on
       the routed layouts)
   * - 60
     - The top's functional sign-off counted each partition at the 26.25 mW
       of its shift run, not its functional 75.99 mW, so its static drop of
       1.30% on top-route-11 is not the functional drop.
     - medium
     - The top's configuration names the partition's functional run
       (``report`` of its macro entry); the shift configuration keeps its
       own figure for the partitions. Run so on top-route-11, the drop is
       1.52% on VDD and 1.86% on VSS against 1.8%, and the same on
       top-eco-3's layout (top-signoff-10). Open: the drop on VSS.
     - top-route-11, top-signoff-10 (sign-off command's power and IR
       groups)
   * - 61
     - The top's ECO put 2,684 hold buffers into a 50 x 50 um box over the
       descriptor queue, whose detailed route then left 5,589 markers (1,693
       shorts), and the queue's reads into the dispatch miss their 888.8 ps
       maximum delay by 563.5 ps at SS.
     - high
     - The queue's entries are written on ``mgmt_clk`` and read on
       ``core_clk``. In the functional mode hold is cut between the two
       clocks; in shift mode both run on ``shift_clk_0`` and the timer checks
       hold at every flop's D input, since the scan flop's Liberty keeps one
       hold check on D with no condition on SE. With scan_en held at 1 in
       shift mode, and every scan flop's SE driven from it (the chain check),
       the flop captures SI, so a D input's hold in shift mode guards nothing
       that the block does. The tree stage had already put 1,480 hold buffers
       into the box; the ECO, having moved the management tree 97 ps earlier
       to meet the core tree's mean, added 2,684 more, and its setup check on
       each buffer read the new nets with no wire (top-eco-3). The shift
       hold paths that sign-off reports, five a corner, also end on D inputs
       (top-signoff-10); the other endpoints of its 94 were not read. The
       management registers also spread 265.1 ps at SS: their latest, the
       register port's write data, stand behind six BUFx24 in a row, each a
       single load 2 to 3 fF away, that the tree stage's clock net pass
       added one after another (a probe, top-signoff-10).

       Changed since: the shift constraints make the paths to scan flops' D
       pins (but the reset synchronizers' first stages) and to the
       partitions' functional inputs false (their section NO CAPTURE AT D),
       with the chain check's SE result and ``make shift-capture`` (568
       functional inputs end at scan flop D pins and 2 clock gate enables,
       engine-route-5) as the proof; the tree stage and the ECO drop the
       same paths before their repairs; the ECO times its result on the
       global route before the detailed route. With these on top-route-12
       (top-eco-4) the ECO added 3,714 cells instead of 5,427 and its global
       route overflowed 47 times instead of 3,444; 1,750 of its hold buffers
       over the queue still mended shift hold on chain hops from the
       management tree into the core tree. The top's chains now run each
       tree's flops of a strip in a loop of their own (8 hops between the
       trees against 552, top-stitch-trial-1, top-route-13), and the tree
       stage's pass takes a halfway buffer out again when it did not help.
       Open: top-eco-4's detailed route stopped at the session's end, and
       no layout with all of these is finished (top-route-13 reached the
       stage given in its record).
     - top-eco-3 (``6_0_eco_drc.rpt``, cell counts from the two final
       DEFs), top-signoff-10, top-eco-4, top-stitch-trial-1,
       engine-route-5, top-route-13
   * - A1
     - Taps balanced at the partitions' clock muxes leave each engine's
       boundary flops later than the top's stage flops by the mux, the root
       gate and the partition's tree (about 339 ps at SS), in the direction
       that already fails, and none of the root gates' delay is absorbed.
     - high
     - The top's core clock runs through a trunk of our own from its pin to
       the spine's centre, then arms to the partitions' muxes and one tap for
       each floorplan column behind the core mux, with the same number of
       buffers on every path. The tree stage balances them at the register
       clock pins: the partitions' registers (their pin plus the partition's
       own latency) against the top's, delaying whichever comes early
       (``flow/copy_top/clock_distribution.tcl``, the tree stage hook). In
       the flow's view at the tree stage the top's core registers span
       942.7 to 1,049.4 ps at WC and the partitions' 925.9 to 955.2 ps, with
       a mean insertion of 967.7 ps, near the 990 ps before it. Since then
       the taps and arms run equal wire, the root gates are sized by the
       slew pass, and the leaves close on a fixed ninth decile: the top's
       core registers span 1,068.1 to 1,148.1 ps at WC against the
       partitions' 1,087.0 to 1,102.5 ps (mean insertion 1,087.6 ps), but
       at BC the top's registers stand 17 to 86 ps after the partitions',
       and hold repair still takes about 11,000 buffers (top-route-9). On
       the current RTL the top's core registers span 1,007.6 to 1,161.2 ps at
       WC against the partitions' 1,018.9 to 1,031.1 ps, with 1,753 delay
       buffers, and the routed top's port skew reads 125.1 ps at SS against
       44.4 ps in the sign-off command, before any ECO (top-route-11). On
       top-eco-3's layout port skew reads 52.7 ps at SS and passes at TT
       (40.9 ps) and FF (34.4 ps) (top-signoff-10). Open.
     - top-route-8, top-route-9 (tree stage, flow's view), top-route-11,
       top-signoff-10 (port skew and hierarchy skew on routed tops)
   * - A2
     - Engine 0's header valid needs about 1,230 ps where its 640 um of
       repeated wire costs about 375 to 475 ps; a relay halfway still ends
       hop 1 on a per-entry clock gate enable and misses by about 55 to
       155 ps.
     - high
     - Every write and header stage entry loads through a gate opened by a
       registered load select, so both ends of the hop are plain flops
       (runs/rtl-freeze.rst). No relay stage was added. The long nets are
       not yet held to M4 to M7: the installed router has no per-net layer
       range. The top's global route on this RTL now finishes with no
       overflow once the tree's non-default rules are taken off (GRT-0183
       before). Open: at global route the flow reads setup at WC of
       -306.6 ps on engine 0's ``fab_wr_valid`` register, through the hold
       buffers on ``fab_wr_ready`` (top-route-9, second run), and -252.0 ps
       on a read stage's beat gate enable from ``fab_rd_valid`` (fourth
       run). The read stages' beat registers now load every cycle without
       that gate (runs/rtl-freeze.rst); the bench passes on it (mutants_r1
       in engine-eco-5). Global routing now weighs each layer's resistance
       on the critical nets: on top-route-11 setup at WC at global route
       went from -242.7 ps, with the long links on M2 and M3, to -162.4 ps.
       The routed top of the current RTL misses setup by 132.8 ps at SS in
       the sign-off command, on engine 4's read stage data into the
       partition, before any ECO (top-route-11). On top-eco-3's layout the
       functional setup misses at SS all lie in the descriptor queue (row
       61); shift setup misses by 133.0 ps at SS on engine 2's read stage
       data into the partition (top-signoff-10). Open.
     - bench-6 (stall run), top-route-8, top-route-9, top-route-11,
       top-signoff-10
   * - A3
     - ``fab_wr_data`` from engine 4's east stage misses its 450 ps output
       budget by 92.3 ps through the stage's read multiplexer.
     - high
     - Each write stage and the header arbiter drive their ports from output
       registers loaded from the FIFO's head, held through a multiplexer,
       since behind a gate their enable from the port's ready missed by
       556 ps. The placement hook puts each such register, with its
       inverter, beside its pin. The write credit returns when the port
       takes the beat, so that an engine's count shows its beats still in
       the block, and the loop is five cycles with five credits. Open: with
       the registers at the pins and the entries where global placement
       left them, setup after placement read -116.6 ps on the registers'
       inputs; with each engine's write stage in a region level with its
       own pins, -62.7 ps on 12 endpoints (top-route-8).
     - bench-6 (stall run and workload), top-route-8; the command's output
       setup on a routed top of the current RTL not yet read apart from the
       worst path (top-route-11's worst is a read stage's data)
   * - A4
     - The outline goals were set at the built outlines with under 40 um2
       of margin, less than one grid step of the partition.
     - medium
     - The goals stand at 21,100 um2 for the partition and 340,000 um2 for
       the top. The built outlines are 20,910 um2 (204.8 x 102.1 um) and
       336,443 um2 (899.1 x 374.2 um).
     - ``goals`` in every sign-off run from engine-route-3 and top-route-8
   * - A5
     - A relay stage gives eight links two stages in the top, where the
       requirements give one, and adds cycles to every read request of
       engines 0 to 3 out of the fabric round-trip allowance.
     - medium
     - No relay stage was added; every link keeps its one stage, and the
       read links are unchanged. The write stage's output register adds one
       cycle from an engine's write beat to the ``fab_wr_`` pins, which is
       outside the read round trip.
     - bench-6 (workload beats a cycle)

