Copy engine block integration notes
===================================

The block moves data between hosts for the switch. It is one top,
``copy_top``, with six hardened copies of one partition, ``copy_engine``,
inside it. Each engine reads its source on its own fabric read link and
writes its destination on its own write link, and all engines share one
request header port. Software reaches the block through a 32-bit register
port on its own clock.

The block is not signed off. Every figure below names the run record that
made it, and the last section lists what misses.

Clocks
------

The three clock pins stand with the resets and the two test controls on the
north edge, over the channel between the north row's west and middle
partitions, from 338.9 to 345.8 um east of the die's west edge (top-route-4).

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Pin
     - Frequency
     - Mean arrival at the registers, SS / TT / FF
     - Notes
   * - ``core_clk``
     - 1.125 GHz
     - 832.6 / 653.0 / 554.5 ps at the top's registers (top-signoff-9),
       299.2 / 225.3 / 184.2 ps from a partition's ``clk`` pin to its own
       registers (engine-eco-6, engine-route-4)
     - fabric links and engines. Must run during ``core_rst_n``.
   * - ``mgmt_clk``
     - 250 MHz
     - 461.9 / 344.7 / 279.1 ps (top-signoff-9)
     - register port, asynchronous to ``core_clk``. Must run during either
       reset, because each reset crosses into the other domain.
   * - ``test_clk``
     - 800 MHz
     - ``shift_clk_0`` at the top's registers in shift mode 906.5 / 684.0 /
       561.5 ps (top-signoff-9)
     - divided inside into ``shift_clk_0`` to ``shift_clk_3`` (200 MHz, a
       quarter period apart). May stop in functional use.

The block's trees start at its clock pins. The top's tree is balanced to the
partitions' insertion delay, and every partition clock passes a clock mux
and a root clock gate beside its pin. The chip's clock tree should take the
arrivals above as the block's insertion delay behind each pin.

Resets
------

- ``core_rst_n`` and ``mgmt_rst_n`` are asynchronous, active low, and each is
  sampled by a two-flop synchronizer in its own domain.
- Each must stay low for at least 16 ns, alone or together. The management
  chain sets the figure (four ``mgmt_clk`` cycles), and the core reset takes
  the same figure although its own chain needs 9.8 ns (Copy engine block
  specification, section Minimum reset length).
- They may be asserted alone or together and released in either order.
- Both must be asserted at power-up, with both clocks running.
  ``STATUS.reset_seen`` then reads 1 and software clears it.
- A management reset drops the queued descriptors, but one already on offer
  to an engine may still run. Software reconciles the descriptors it posted
  by the ``id`` of the statuses that come back.

What each reset does alone is in the Copy engine block specification, section
Resets. The cycle counts seen at the ports, measured on the RTL
(reset-timing-1), are in the Copy engine block interface, section Resets.

Port budgets
------------

Each budget is the time outside the block, as an input or output delay. It is
counted from the mean clock arrival at the block's registers on that clock
(the table under Clocks), not from the clock pin. The chip's timing must add
that arrival to the budget. The hand-off SDC of each mode names the register
that stands at the mean as the reference pin of every port delay. The budgets
assume a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 32 16 20 32

   * - Ports
     - Clock
     - Outside the block
     - Inside
   * - ``fab_rd_*``, ``fab_wr_ready``, ``fab_hdr_ready``
     - ``core_clk``
     - 400 ps
     - 488.8 ps to a link-stage flop beside the pin
   * - ``fab_rd_ready``, ``fab_wr_*``, ``fab_hdr_*`` outputs
     - ``core_clk``
     - 450 ps
     - 438.8 ps from a flop beside the pin
   * - ``reg_*``
     - ``mgmt_clk``
     - 1.6 ns in and out
     - 2.4 ns
   * - ``scan_in``, ``scan_out`` in shift mode
     - the chain's ``shift_clk_k``
     - 2 ns (40% of 5 ns)
     - 3 ns
   * - ``core_rst_n``, ``mgmt_rst_n``
     - none
     - asynchronous
     - one core period to the synchronizer

In functional mode the scan ports carry no data and are only bounded, and
``test_mode`` and ``scan_en`` are held at 0.

Link latency
------------

A beat or header is sent at the edge at which the engine's output flop loads
it. Every ``fab_wr_*`` and ``fab_hdr_*`` output leaves a flop beside its pin,
and a beat or header stays on the pins unchanged until it is taken (Copy
engine block specification, section Link stages and the credit loop).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - From the engine to the pins, cycles
     - Engines 0 and 1
     - Engines 2 and 3
     - Engines 4 and 5
   * - Write beat to ``fab_wr_``
     - 2
     - 2
     - 2
   * - Header to ``fab_hdr_``, port free
     - 5
     - 4
     - 3

The write stage's FIFO and its output register give the 2 cycles
(rtl-freeze). A header passes its engine's header stage, one register in each
arbiter column from the engine's own column to the east column, and the port
register, so the western engines' headers take longest. The header counts are
taken from the RTL cycle by cycle, and no run record measures them yet. A
completion beat taken at ``fab_rd_`` is written to staging 4 cycles later, one
of them in the link stage (Copy engine block specification, section Engine).

The output registers came after top-eco-2, the earlier RTL's last clean
layout. In top-eco-2 a write beat reaches the pins one cycle after the engine
sends it, and a header one cycle earlier than in the table. Figures named
top-eco-2 or top-signoff-9 are of that earlier design; those of top-route-11
and later runs are of the current RTL.

Fabric duties on a core reset
-----------------------------

A core reset is also a reset of the block's fabric links. The block's ports
keep transferring for two to three ``core_clk`` cycles after ``core_rst_n``
falls, while the reset passes its synchronizer. The switch must:

- reset its own queues for the block together with ``core_rst_n``, and count
  transfers in those cycles as part of the traffic it discards
- discard every completion for a read issued before the reset, including any
  beat it was offering when ``fab_rd_ready`` fell
- drop a write burst that ended without ``fab_wr_last``, and any write header
  whose payload had not fully arrived
- take no header or payload beat that the block withdrew

Without these, a late completion for a reused tag would be written into a new
descriptor's data, and a half-sent burst would take the next burst as its
tail.

Stopping the engines
--------------------

Software that needs the fabric links to stay consistent across a core reset
stops the block first:

1. Stop posting descriptors.
2. Pop statuses until ``STATUS`` shows no engine busy, four free queue entries
   and no statuses waiting, on two reads at least four ``mgmt_clk`` cycles
   apart. An engine with a status not yet taken stays busy, so the pops are
   needed. With no engine busy, every write header and beat of the
   descriptors run has been taken at ``fab_hdr_`` and ``fab_wr_``, so the reset
   withdraws none.
3. Clear ``CONTROL`` if descriptors may still be posted by another agent.
4. Assert ``core_rst_n`` for at least 16 ns.

Without step 2, running descriptors are abandoned without status and the
switch's duties above keep the links consistent.

Test protocol
-------------

Two modes are timed: functional (``test_mode`` and ``scan_en`` at 0) and
shift (both at 1). Neither control changes within a mode. A capture cycle
with ``test_mode`` at 1 and ``scan_en`` at 0 is not a constrained mode.

1. Stop ``core_clk`` and ``mgmt_clk``. The clock muxes change over to the
   shift clocks when ``test_mode`` rises.
2. Run ``test_clk`` for at least three rising edges with ``test_mode`` low,
   so that the shift-clock divider is cleared.
3. Raise ``test_mode`` and ``scan_en``. ``shift_clk_0`` first rises on the
   third ``test_clk`` rising edge after ``test_mode`` rises, or on the fourth
   when the change falls in the first edge's setup window. ``shift_clk_1`` and
   ``shift_clk_2`` follow on the next rising edges, 1.25 ns apart (Copy engine
   block interface, section Test mode).
4. Shift every chain for the longest chain's length. Each scan port is
   launched and captured on its own phase group's shift clock.
5. To leave shift mode, stop ``test_clk``, lower ``scan_en`` and
   ``test_mode``, and start the functional clocks again. Then assert both
   resets for at least their minimum length before functional use.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Phase group
     - Members
     - Scan ports
   * - ``shift_clk_0``
     - the top, engines 0 and 1
     - ``scan_in`` and ``scan_out`` bits 0 to 47 and 144 to 178
   * - ``shift_clk_1``
     - engines 2 and 3
     - bits 48 to 95
   * - ``shift_clk_2``
     - engines 4 and 5
     - bits 96 to 143
   * - ``shift_clk_3``
     - none, with six engines
     -

- There are 179 chains, one ``scan_in`` and ``scan_out`` pair each: 24 for
  each engine (bits ``[e*24 +: 24]``) and 35 for the top. The partition's
  chains hold 434 and 435 flops (engine-route-4). The top's 15,067 flops of
  the current RTL took 486 and 487 a chain on the 31 top chains of the
  earlier ports, over the 450-flop limit (top-route-11); on 35 the routed
  top's 179 chains hold 430 to 435 flops across both levels, within 1.2%,
  with no crossing and none ending on a synchronizer, and all 179 shift
  clean on both final netlists, 870 shifts and 78,298 bits compared
  (top-route-12, and again on its ECO's layout, top-signoff-10). The map of
  chains and phase groups is written from the final layout by
  ``make scan-chains``.
- On the earlier RTL's last clean layout (top-eco-2, 175 chains) the chains held
  425 to 435 flops, within 2.4%; no chain crossed a phase group except through
  a lockup latch, none ended on a synchronizer's first stage, and all 175
  shifted clean on both final netlists, 870 shifts and 76,720 bits compared
  (top-signoff-9).
- Four flops are on no chain: the shift-clock divider's two and the two of
  its ``test_mode`` synchronizer.
- While shifting, the flops behind the fabric and register outputs shift
  chain data, so those outputs change with it and the switch must ignore them
  while ``test_mode`` is 1.

Supply and drop
---------------

The block has one supply, VDD, and its ground, VSS. The partitions route M1
to M6 and the top M7. M8 and M9 carry only power, from bumps over the whole
die.

Bump map
~~~~~~~~

VDD and VSS bumps alternate in a checkerboard on a 50 um pitch, with a 20 um
landing, centred on the die of 899.1 x 374.2 um (top-eco-2). That gives 18
columns by 8 rows, 72 bumps of each net. Bump (i, j), for i from 0 to 17 and
j from 0 to 7, stands at x = 24.55 + 50 i um and y = 12.11 + 50 j um, and is
VDD where i + j is even. Each landing covers three M9 straps of its own net
(top-route-7), and the drop analysis feeds each net at those strap segments.

Current per rail
~~~~~~~~~~~~~~~~

Power is the sign-off command's, at TT (0.7 V) with the bench's activity on
the final netlists. The current is that power over 0.7 V, and the same
current flows in VDD and in VSS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload
     - Power
     - Current a rail
     - At 1.25 times
   * - Functional, whole block (six partitions at 76.5 mW each)
     - 536.7 mW
     - 767 mA, about 10.7 mA a bump
     - 958 mA
   * - Staggered shift, whole block (partitions at 26.5 mW each)
     - 186.8 mW
     - 267 mA
     - 334 mA
   * - Functional, one partition
     - 76.0 mW
     - 109 mA
     - 136 mA
   * - Staggered shift, one partition
     - 26.2 mW
     - 37 mA
     - 47 mA
   * - Idle, clocks running, standard cells of the whole block
     - 6.1 mW
     - 9 mA
     - 11 mA

The whole block's figures are top-signoff-9's (with each partition at
engine-eco-3's 76.5 and 26.5 mW), the partition's engine-eco-6's
(engine-route-4), and the idle
figure top-signoff-5's (on top-route-7's layout,
2.3% of the functional workload's lower bound, against a limit of 15%).

IR drop split
~~~~~~~~~~~~~

The target is 3% per rail at 1.25 times the workload's power, so 2.4% at the
simulated power. Static drop scales with current, and the drops of the two
levels add, so we split the 2.4% between them: 1.8% to the top, from the
bumps to the partitions' M6 pins, and 0.6% to each partition, from its pins
to its cells (Copy engine block specification, section IR drop split). The
top's analysis counts each partition with the power of the partition's own
run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Drop, VDD / VSS
     - Partition (limit 0.6%)
     - Top (limit 1.8%)
     - Sum (budget 2.4%)
   * - Functional
     - 0.449% / 0.299%
     - 1.85% / 2.36%
     - 2.30% / 2.66%
   * - Staggered shift
     - 0.10% / 0.07%
     - 0.643% / 0.821%
     - 0.74% / 0.89%

The partition's figures are engine-eco-6's (engine-route-4) and the top's
top-signoff-9's. The
sum takes both worst points as if they coincided, which they need not, so it
is an upper bound. The functional drop passes in the partition and misses at
the top, and its sum misses on VSS.

Timing views and estimates
--------------------------

The staging memory, ``fakeregfile_128x64``, has one typical view (218 ps
clock to output, 50 ps setup and hold) at every corner. It takes a 10%
derate, and every figure that passes through it is an estimate: the
partition's timing at SS and FF on paths to and from the macros, its
Liberty views at those corners, and the power and drop of both levels. In the
functional workload the macros' power is the typical view's own (42.5 mW for
a partition's eight, engine-route-4), above the specification's 2.0 mW a macro.
In the shift workload each macro counts 0.2 mW.

The top's timing in its own sign-off reads each partition through its
Liberty view, so paths inside a partition are left to the partition's run.
Flat timing across both levels is a check of its own (``make flat-timing``).

Hand-off views
--------------

``make views`` builds both levels' views from the final databases, the ECO
stage's ``6_final`` files of each level, into ``build/views/copy_engine`` and
``build/views/copy_top``. The make variables ``VIEWS_ENGINE_RESULTS``,
``VIEWS_TOP_RESULTS`` and ``VIEWS_OUT`` point it elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - the final layout
   * - ``LEVEL.lef``
     - abstract, with the occupied layers blocked
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF, from the functional constraints
   * - ``LEVEL.v``
     - final netlist. The top's instantiates ``copy_engine`` as a cell.
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the final layout's parasitics. ASAP7 has one set of extraction rules,
       so the three files hold the same extraction.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - each mode's constraints as the timer reads them on this layout, with
       the port budgets' reference registers resolved

Each Liberty view is written in a session with one corner loaded, because
with several loaded every view gets the slow corner's clock to output. The
constraints for it leave the clock ports without a driving cell, whose delay
the model would otherwise add to every arc. The views model the functional
mode only, and the top's reads each partition through the partition's view
of the same corner. Shift mode is timed from the shift SDC with the netlists
and SPEF.

The partition's views are written by its own views target into the folder
that the top's flow and sign-off read, and the hand-off copies them from
there, so the top is built, timed and delivered against the same partition
views.

``make reports`` writes each level's timing at SS, TT and FF in both modes,
with the worst setup and hold paths, from the same final databases into
``build/reports``. It adds the power, drop and idle figures of the sign-off
runs and of ``make idle-power``, and fails where one of them has not been
measured.

What is not signed off
----------------------

The block is not signed off. No sign-off run of either level passes yet. The
misses below stand as open items with their figures.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Figure
     - Run
   * - Top setup, func
     - -563.5 ps at SS in the descriptor queue, under the maximum delay
       between the clocks (3,595 endpoints, design review row 61), -80.5 ps
       at TT. Flat across both levels -563.5 ps, -119.5 ps at the
       partitions' boundary.
     - top-signoff-10
   * - Top hold
     - func SS passes, -1.4 ps func TT, -20.4 ps func FF (``reg_wdata``);
       shift -160.2 ps at SS, -124.4 ps at TT, -116.2 ps at FF, on D inputs
       that shift mode does not capture (design review row 61). Flat
       -11.6 ps func FF, -192.3 ps shift SS.
     - top-signoff-10
   * - Top setup, shift
     - -133.0 ps at SS on engine 2's read stage data into the partition
     - top-signoff-10
   * - Partition mutants
     - 25 of 30 caught against a bar of 26; the five survivors reach no port
       in legal use. Every other check of the partition passes in both
       workloads.
     - mutant-tests-3, bench-7, engine-route-4
   * - Static drop
     - top 1.52% VDD (within) and 1.86% VSS against 1.8%
     - top-signoff-10
   * - Skew across the hierarchy
     - the core clock 130.0 ps at func SS across the hierarchy, the
       management clock's registers 265.1 ps, and ``shift_clk_0`` 429.9 ps
       at shift SS, against 100 ps. Within a partition 38.4 ps.
     - top-signoff-10
   * - Port skew at the top
     - 52.7 ps at SS against 44.4 ps; within at TT and FF. Clock slew at the
       clock pins passes (35.6 ps at TT against 60 ps), and every clock tree
       pin is within the constraints' 72 ps (58.5 ps at SS, own script).
     - top-signoff-10
   * - Data slew at the top
     - 70 pins over 320 ps at SS, worst 505.5 ps, in the descriptor queue
     - top-signoff-10
   * - Detailed route, DRC, LVS and routing check of the top
     - the ECO's detailed route leaves 5,589 markers (1,693 shorts) in one
       50 x 50 um box over the descriptor queue (design review row 61).
       The sign-off command's DRC fails 13 rules with 733 markers in the 684
       windows it draws, all between x 411 and 418 um and y 149 and 169 um,
       in that box. LVS was stopped by the kernel for memory twice (at 18.7
       and 29.4 GB) and has no result on this layout. The routing check finds no open
       and 5,562 violations, 1,619 of them shorts, all but one in that box.
     - top-eco-3, top-signoff-10
   * - The top's last clean layout
     - top-eco-2, of the RTL before the status release and reset report
       repairs: DRC, LVS and the routing check pass; setup -342.7 ps at SS
       (top-signoff-9). It is not built by the committed flow.
     - top-signoff-9

Idle power passes (top-signoff-5), and on the earlier RTL's top-eco-2 so did
DRC, in 684 of the die's 3,420 windows, LVS and the routing check
(top-signoff-9).
