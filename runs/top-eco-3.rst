Top ECO 3: clock tree pins, the management chain and hold, on top-route-12
==========================================================================

The top's ECO stage (``make -f flow/copy_top.mk copy_top-eco
COPY_TOP_CPUS=0-11 COPY_TOP_THREADS=12``: ``copy_top-eco-grt``, then
``copy_top-eco-route``) on top-route-12's final database and SPEF, the
current RTL with 35 top chains, around the partition's hand-off
engine-eco-6. Its layout is judged in top-signoff-10.

Changes against top-eco-2
-------------------------

- Clock net slew on the routed parasitics (``flow/common/clock_nets.tcl``,
  ``upsize_drivers``): every clock tree pin over ``ECO_CLOCK_NET_SLEW``
  (60 ps, under the constraints' 72 ps) gets the driver of its net sized up,
  a buffer, clock gate or inverter to the next size of its family. A net
  whose driver is already the largest buffer is split once (a copy takes its
  further half of the loads, or a buffer goes halfway along a single load),
  and any other driver gets a BUFx12f beside it.
- The walk along the management tree's delay chain passes over the buffer
  that the tree stage's clock net pass put beside the management mux. On
  top-route-12 it had stopped there, read the chain as empty, and removed no
  buffer, while 13 delay buffers followed (the first try of this run).

Three earlier tries of this run were stopped in their first minutes, each
once its log had shown what the change above then mended: sizing alone left
BUFx24 nets over the target; the divider flop and its inverter then stayed at
80.9 and 74.5 ps; and the management chain read as empty. The figures below
are of the fourth.

The repair, in the flow's view
------------------------------

Top-route-12's SPEF at both corners (WC and BC), both modes at once, from
``6_0_eco.log``.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WC
     - Hold WC (TNS)
     - Hold BC (TNS)
   * - before
     - -109.4 ps
     - -115.3 ps (-9,109.2)
     - -116.3 ps (-11,969.4)
   * - management tree: 3 of 13 chain buffers out, at 32.7 ps each
     - -109.4 ps
     - -104.2 ps (-2,660.1)
     - -112.1 ps (-30,935.3)
   * - leaf copies (none over 55 ps)
     - -109.4 ps
     - -104.2 ps
     - -112.1 ps
   * - clock drivers: 10 changed over two rounds (sized up, split, or a
       BUFx12f beside the divider flop)
     - -109.4 ps
     - -94.0 ps (-3,973.0)
     - -120.7 ps (-35,802.0)
   * - design repair (207 buffers, 54 cells resized), hold repair to 6 ps
     - -109.4 ps
     - +7.1 ps (0)
     - -58.6 ps (-3,587.1)
   * - hold buffers: 602 at 229 endpoints in 7 passes, 1 taken out for setup
     - -109.4 ps
     - +7.1 ps (0)
     - +3.3 ps (0)

The management registers' mean arrival of ``shift_clk_0`` at WC fell from
937.5 to 840.5 ps, against the core registers' 842.6 ps. The clock tree pins
in the flow's extraction: 14 over 60 ps before (worst 89.1 ps at
``clock_net_copy_299/A``), then 6 (worst 72.4 ps), then one at 63.9 ps, the
new BUFx12f's input, whose net still carried the old wire to the divider's
far loads in the timer. Slew misses in the flow's view fell from 424 to 66;
3 endpoints stay under the 6 ps hold margin, where one more buffer would take
setup under 10 ps. In all 5,427 new cells, and 8,716 nets routed again
globally (1 minute 56 seconds), which ended with 3,444 overflows, most on
M2, M4 and M6 (top-eco-2: none).

The detailed route
------------------

From the guides, every signal wire removed, as in top-eco-2, 12 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 35,172
     - 13,495
     - 11,467
     - 6,374
     - 5,980
     - 5,589

1 hour 33 minutes, 38.1 GB at the peak; the final report and GDS followed in
25 minutes (13.2 GB). The 5,589 markers left (1,693 shorts, 2,377 end-of-line
keep-outs, 512 end-of-line spacings, 475 metal spacings, 434 cut spacings and
98 others) all lie in one box of about 50 x 50 um, x 400 to 450 um and y 125
to 175 um, on the descriptor dispatch's queue (``6_0_eco_drc.rpt``), where
top-route-12's route had left its one M2 short.

Why: the ECO's hold repair put 2,684 buffers into that box. Counted from the
two final DEFs, the box holds 4,808 cells on top-route-12, 1,480 of them the
tree stage's hold buffers, and 7,927 after the ECO, 4,164 of them hold
buffers. The queue's entries are written on ``mgmt_clk`` and read into the
dispatch on ``core_clk``; in the functional mode the two clocks are
asynchronous, with hold cut and a maximum delay of 888.8 ps from register to
register, but in shift mode both ends run on ``shift_clk_0`` and hold is
timed. Taking three chain buffers out of the management tree brought the
management registers' mean 97 ps earlier, which the register port's
synchronizers needed, and moved these management-to-core paths further into
hold. The hold buffer script keeps a buffer only while the endpoint's setup
slack stays over 10 ps, but the timer read new nets, which have no extracted
wire, as having none, so it did not see what the buffers cost once placed and
routed. The ECO's global route of the changed nets ended with 3,444
overflows, and the detailed route did not settle.

Layout picture: ``runs/copy_top_eco_3.png``.
