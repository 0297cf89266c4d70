Bench 7: status release, the PI step's wait and the reset reports
=================================================================

Four faults were reported against the RTL of bench-6. New checks went into
the bench first, written from the fault reports and the documents, and each
was seen to fail on that RTL. The RTL was then changed (runs/rtl-freeze.rst,
the last three rows) until every run passed.

New checks
----------

No run was added, since the design check allows twelve. The checks sit in
existing runs:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Run
   * - A status, and the engine's busy bit, released while the descriptor's
       last write beats or header are still in the block
     - in every run, a popped status whose descriptor still has payload or a
       write header not taken at the ports, and ``STATUS`` showing an engine
       not busy more than 64 cycles after such a descriptor started; the
       reported descriptor with its last 1 to 5 beats held, then its header
       held; three rounds of Stopping the engines under 50 to 800 cycle
       stalls
     - every run; ``link_stall``
   * - Check operations hang a switch that keeps PCIe order or holds a write
       header until its payload is in
     - both switch modes, the reported descriptor twice and 16 random
       placements that meet the hang's condition, for all three check
       operations, both PI formats and both sector sizes
     - ``header_order``
   * - A withheld or held W1C of ``reset_seen`` clears the reset's report
     - for delays of 1 to 8 ``mgmt_clk`` cycles after the fall, a W1C held
       until its ack, then ``reset_seen`` must read 1
     - ``core_reset``, ``mgmt_reset``, ``resets_together``
   * - ``reg_rdata`` not 0 outside a read's ack in a management reset
     - a monitor in every run, and a ``CONTROL`` read held through a
       management reset
     - every run; ``mgmt_reset``, ``resets_together``

On the RTL of bench-6 the runs failed as reported:

.. code-block:: text

   STATUS_POP returned 850000c8 (engine 5, id 200) while descriptor 6 (...) has 1 of its 1 write bursts announced at fab_hdr_ without their whole payload at fab_wr_
   write tail: STATUS reads 00040000, engine 5 not busy, with the last 1 of 17 write beats held at fab_wr_
   BENCH ERROR at 6143.830 ns: nothing moved at the fabric ports for 6000 cycles
   reset_seen reads 0 (STATUS 00040000) after a management reset with a W1C of it presented 1 mgmt_clk cycles after the fall and held until its ack
   reg_rdata is 0000003f with reg_ack 0, reg_req 1, reg_write 0, mgmt_rst_n 0 (4 reset edges)

The hang check ran on a scratch build that ran each switch mode alone:
random placements hung in 8 of 8 seeds with headers held and in 6 of 8 with
PCIe order. A core reset with the W1C one cycle after the fall passed on the
old RTL, since that write was served before the reset dropped the queue.

RTL tries
---------

A first version returned header credits from the port instead of from the
arbiter's column. It passed the new checks, but ``header_order``'s
saturated-port check then saw engines 0 and 1 served in turn, once a round
between them (``headers 12 to 17 ... come from engines '{3, 4, 5, 0, 2, 3}``),
since each engine's two headers were spread through the columns. Header
credits came back to the column, and the arbiter now counts each engine's
headers up to the port; the link stage takes the engine's status only while
that count is 0.

Results
-------

All runs used at most four threads beside the partition's flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/copy_top.toml --only lock,design,bench -j 4``
     - 17 of 17 items pass; ``link_beats_per_cycle`` 0.9996 (bench-6: 0.9996)
   * - ``signoff run signoff/copy_top.toml --only coverage,mutants -j 4``
     - coverage 5 of 5 (394 s); mutants 28 of 30 and 19 of 20 (1,227 s),
       survivors 17 (``engine_reset_hold[4]`` stuck at 1), 18 (a header
       entry gate's test enable inverted) and control 98
   * - ``signoff run signoff/copy_engine.toml --only lock,design,bench,mutants -j 3``
     - bench 15 of 15; mutants 25 of 30 against 26, survivors 1, 8, 18, 22
       and 29 as in mutant-tests-3, and control 102 and 105

Each bench run now takes longer: ``header_order`` 3.4 s against 2.0 s,
``link_stall`` 2.2 s against 1.3 s, and the reset runs about 1.5 s more.

Weaknesses
----------

- In the cycle before a management reset's third edge the register port
  still performs a request that the same edge abandons, so ``DESC_POST`` and
  ``STATUS_POP`` may act on queues that the reset then clears. Only
  ``reg_rdata`` showed it at a port; it now resets.
- Whether a W1C of ``reset_seen`` keeps the bit depends on the cycle in
  which the queues come back, which software cannot see. A W1C presented in
  that cycle clears the bit.
- An engine's status now waits while the arbiter holds any of its headers,
  later read headers of the next descriptor included. The wait ends when
  those have left; the bench shows no rate change.
