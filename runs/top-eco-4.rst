Top ECO 4: shift mode's paths to pins that capture nothing dropped, on top-route-12
==================================================================================

The top's ECO stage (``make -f flow/copy_top.mk copy_top-eco
COPY_TOP_CPUS=0-11 COPY_TOP_THREADS=12``: ``copy_top-eco-grt``, then
``copy_top-eco-route``) on top-route-12's final database and SPEF, the
current RTL with 35 top chains, around the partition's hand-off
engine-eco-6: the same input as top-eco-3. Its layout is judged in
top-signoff-11.

Changes against top-eco-3
-------------------------

- Shift mode's paths to the 15,067 scan flops' D pins and to the 3,408
  functional inputs of the six partitions are dropped before the repair
  (``::top_constraints::drop_no_capture``), as the shift constraints now
  drop them for sign-off (their section NO CAPTURE AT D): with ``scan_en``
  at 1 no scan flop captures at D. The flow's earlier exception, on the
  paths from the partitions to the shift clocks, goes.
- After its global route the ECO times the design again on the global
  route's estimate of every net, so that setup with the new nets' wires is
  read before the detailed route.

The first try set the exception inside the constraints' reading, before
the scan port budgets read the clock arrivals: every path's tag then
carried it, and the arrival reader, which parses each tag's text, was
still in that reading after 15 minutes (a stack sample showed the tag's
text being built, the exception's 18,475 pins sorted by name each time). It
was stopped, and the exception moved to just before the repair.

The repair, in the flow's view
------------------------------

Top-route-12's SPEF at both corners (WC and BC), both modes at once, from
``6_0_eco.log``. Up to the clock drivers the steps are those of top-eco-3
(3 of 13 management chain buffers out at 32.7 ps each, no leaf copy, 10
clock drivers changed over two rounds, one pin left at 63.9 ps, the
BUFx12f's input beside the divider flop). The hold figures up to there are
worse than top-eco-3's: the earlier exception is gone and the new one is not
yet set, so the partitions' shift-mode paths into the top's D pins are
timed.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WC
     - Hold WC (TNS)
     - Hold BC (TNS)
   * - before
     - -109.4 ps
     - -298.1 ps (-19,639.0)
     - -122.1 ps (-21,141.7)
   * - after the clock drivers
     - -109.4 ps
     - -165.0 ps (-16,350.7)
     - -134.5 ps (-46,562.2)
   * - paths to 18,475 pins dropped; design repair (207 buffers, 54 cells
       resized), hold repair to 6 ps (1,331 endpoints found)
     - -109.4 ps
     - +7.1 ps (0)
     - -58.6 ps (-3,412.0)
   * - hold buffers: 586 at 232 endpoints in 7 passes, 1 taken out for setup
     - -109.4 ps
     - +7.1 ps (0)
     - +3.3 ps (0)
   * - on the global route's estimate of every net
     - -114.8 ps
     - -238.8 ps (-29,724.4)
     - -175.0 ps (-49,965.8)

3,714 new cells (top-eco-3: 5,427), 3,371 of them hold buffers, and 5,772
nets routed again globally (1 minute 9 seconds), which ended with 47
overflows (top-eco-3: 3,444). Slew misses in the flow's view fell from 424
to 66. Three endpoints stay under the 6 ps hold margin, where one more
buffer would take setup under 10 ps.

On the global route's estimate setup reads 5.4 ps worse than on the
extracted parasitics, so the new nets' wires cost little setup. Its hold
figures are not comparable with the extracted ones: the estimate replaces
every net's wires, the clock nets' among them.

Where the new cells stand
-------------------------

A probe (a scratch script, not kept) compared the cell names of the ECO's
input and of its global-route database, and binned the new cells by 50 um:
1,112 stand in x 400 to 450 um, y 150 to 200 um and 641 in y 100 to 150 um,
over the descriptor queue and dispatch, and no other bin holds more than
325. The box that top-eco-3 crowded (x 400 to 450, y 125 to 175 um) holds
6,398 cells, against 4,808 before the ECO and 7,927 after top-eco-3. Walked
forward through buffers, the 1,750 new hold buffers in x 400 to 450, y 100
to 200 um all end at scan inputs (SI): 1,669 in the dispatch's own
registers, 68 in the queue, 9 in the dispatch's enable synchronizers and 4
in link stages. Walked back, 1,709 of them start at the queue's entries:
they mend shift-mode hold on chain hops from the queue's entries, on the
management tree, into the dispatch's registers, on the core tree, which
scan_en at 1 does capture.

The detailed route
------------------

The detailed route started from the repaired global route on twelve
threads and took its first iteration to 27,717 markers in 37 minutes, and
its fourth (iteration 3) to 395, at over 35 GB; top-eco-2's, which ended
clean, stood at 25,634, 4,895, 3,441 and 236 after the same iterations. The
session ended during iteration 4, and the machine that held the run was
replaced before the next, so the run has no final database, no GDS and no
sign-off. Its logs went with the machine: the figures of iterations 1 and 2
were read there and are not given here.

What it leaves for the next layout
----------------------------------

The probe above shows that most of the hold buffers that the ECO still
adds over the descriptor queue mend shift hold on chain hops from the
management tree into the core tree, which the top's chains took wherever
the two trees' flops stood side by side. The next layout (top-route-13)
stitches each top chain from one clock tree's flops alone.
