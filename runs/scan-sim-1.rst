Scan and reset checks 1: chain map, shift simulation and four-state reset
=========================================================================

First runs of the project's own scan and reset checks on the routed partition
(``base`` variant, before the hold ECO) and on the RTL. Each ran on two cores.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Input
     - Result
     - Time
   * - Chain and phase-group map
     - ``make copy_engine-scan-chains``
     - partition ``6_final.odb``
     - pass, map in ``runs/copy_engine.chains.txt``
     - 7 s
   * - Scan shift simulation (Icarus)
     - ``make copy_engine-scan-shift``
     - partition ``6_final.v``
     - pass
     - 10 to 12 s compile, 156 to 252 s run
   * - Four-state reset simulation (Icarus)
     - ``make reset-four-state``
     - RTL of ``copy_top``
     - pass
     - about 2 minutes

Chains
------

The map traces each chain from its ``scan_in`` port through SI and QN, and
through any buffer, inverter or lockup latch, to its ``scan_out`` port. It
fails on a broken or forked chain, a flop off every chain that is not listed as
off by design, an SE pin not fed from ``scan_en``, a phase change without a
lockup latch on the launching phase, a chain that ends on a synchronizer's
first stage, a chain over 450 flops, or lengths more than 10% apart.

.. code-block:: text

   PASS chains traced: 24 of 24 from scan_in to scan_out
   PASS flops on chains: 10419 on chains, 0 off by design, 0 others off
   PASS chain length: longest 435 flops (limit 450)
   PASS chain balance: 434 to 435 flops across this level, the longest 0.2% over the shortest (limit 10%)

Every partition flop is on a chain and every chain is on ``clk``. 21 chains
hold 434 flops and 3 hold 435; those three show the complement of their input.

Shift simulation
----------------

The bench raises ``test_mode`` and ``scan_en`` after four ``test_clk`` edges,
takes the third ``test_clk`` edge after that as the first shift edge, and
shifts a random pattern through every chain at once for twice the longest
chain (870 shifts). For the partition alone it drives ``clk`` itself on the
``shift_clk_0`` schedule. Each chain is driven half a ``test_clk`` period
after its phase's edge and read half a period before the next one, so a shift
edge one ``test_clk`` period early or late breaks the comparison. Every
``scan_out`` is compared from its chain's length on, against the bit shifted
in that many edges earlier.

.. code-block:: text

   870 shifts on 24 chains, 10485 bits compared, 0 mismatches, 0 unknown
   SCAN SHIFT PASS

The kit's Verilog models are copied at run time for the L, R and SL flavours.
Flops and latches get 20 ps from clock to output and every gate keeps zero
delay. Without this delay the clock tree's buffer levels would race the chain
in a zero-delay simulation.

Four-state reset
----------------

Icarus reads neither the RTL's concurrent assertions nor the generate loop
with the header clock gates in the write builder. The check therefore
simulates the RTL as the synthesis front end elaborates it, with processes
turned into registers and multiplexers and no optimization. The bench runs
``copy_top`` in functional mode with ``test_clk`` held low and drives payload
inputs unknown while their valid or request is low. It applies a power-up
reset of both domains, then a core reset, a management reset and both
together, each 16 ns long. From the end of the first reset it samples
``fab_rd_ready``, ``fab_wr_valid``, ``fab_hdr_valid`` and ``reg_ack`` (and the
qualifiers ``fab_wr_last``, ``fab_hdr_write`` and ``fab_hdr_engine`` while
their valid is high) at every falling edge of both clocks. It reads
IDENTITY after each reset.

.. code-block:: text

   3460 samples, 0 with an unknown control output, 0 failed register reads
   RESET FOUR STATE PASS

Bad inputs
----------

Each check was run once on a run-time copy with one fault. These copies are
outside the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Outcome
   * - One SI reconnected: chain 5's 200th flop takes the 198th flop's QN
     - chain map
     - fail: ``scan_in[5] forks to 2 scan loads``, 236 flops off every chain
   * - Same fault in the netlist
     - shift simulation
     - fail: 221 mismatches, all on chain 5
   * - One flop of chain 5 clocked through an inverter
     - chain map
     - fail: two crossings between ``clk`` and ``clk_inverted`` without a
       lockup latch
   * - Same, with a DLLx1 lockup latch before each crossing on its launching
       phase, then with the first latch on the wrong phase
     - chain map
     - pass, then fail: ``through lockup_0 on clk_inverted``
   * - Synchronizer pattern pointed at the last flops of chains 0 and 1
     - chain map
     - fail: ``2 chains end on a synchronizer's first stage``
   * - Bench told that the first shift edge is the fourth ``test_clk`` edge,
       on the top-level trial netlist below
     - shift simulation
     - fail: mismatches on the top's chains from shift 425 on (stopped
       there)
   * - Reset of the write link stage's entry count removed
     - four-state reset
     - fail: ``fab_wr_valid[0]`` to ``[5]`` unknown in 3,410 of 3,460 samples

A first attempt at the reset fault removed the reset of the register port's
state. That copy passed, and rightly so. The state's default arm returns it
to IDLE on the first edge after reset, and ``reg_ack`` needs a request.

Top-level trial
---------------

The top's map and the block-level shift have no routed top yet. Both were
tried on the top's global placement, whose chains the flow now stitches, with
a netlist written from that database:

.. code-block:: text

   PASS chains traced: 175 of 175 from scan_in to scan_out
   PASS flops on chains: 13191 on chains, 4 off by design, 0 others off
   PASS chain balance: 425 to 435 flops across both levels, the longest 2.4% over the shortest (limit 10%)

The traced phases match the plan: ports 0 to 47 (engines 0 and 1) and the
top's 31 chains on ``shift_clk_0``, 48 to 95 on ``shift_clk_1`` and 96 to 143
on ``shift_clk_2``. The four flops off the chains are the divider and its
``test_mode`` synchronizer. The block-level shift simulation of that netlist
with six copies of the partition's netlist, run by the same script, passed on
the divider's own shift clocks:

.. code-block:: text

   870 shifts on 175 chains, 76720 bits compared, 0 mismatches, 0 unknown
   SCAN SHIFT PASS
   Compile 76 s, simulation 2102 s

At about 35 minutes on one core, the block-level run is too long for the
landing checks and belongs with ``make signoff``.

Not checked
-----------

- The top's routed database and netlist do not exist yet, so
  ``runs/copy_top.chains.txt`` is not written and ``make scan-chains`` and
  ``make scan-shift`` fail at the top until they do.
- The shift simulation has no timing. Shift timing with the staggered phases
  is sign-off's job.
- The phase names at the top assume that each divider flop stores the RTL's
  bit. The trial above agrees with the plan's phase groups.
- A chain that crosses phases through a lockup latch would be read on its last
  flop's phase. No such chain exists.
