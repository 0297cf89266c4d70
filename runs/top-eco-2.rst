Top ECO 2: the scan ports' hold and the last hold endpoints, on top-route-7
==========================================================================

The top's ECO stage (``make copy_top-eco``: ``copy_top-eco-grt``, then
``copy_top-eco-route``) run again on top-route-7's final database and SPEF,
6 threads on CPUs 8 to 13, with the partition's hand-off engine-eco-3. Its
layout is judged in top-signoff-9; top-eco-1's results were kept outside
the build folder meanwhile. The constraints' later change, which counts a
phase's scan budgets from the earlier of its engines' mux inputs
(top-signoff-9), came after this run and is not in it.

Changes against top-eco-1
-------------------------

- The scan ports get the shift mode's budgets in the ECO
  (``flow_constraints.tcl``, ``scan_port_budgets``): 2000 ps outside the block
  and a minimum of 0, against the phase of the chain behind each port. The
  functional constraints' bound and hold exception on the scan ports now
  apply only where ``::flow_scan_port_budgets`` is unset, as in sign-off
  (design review row 56).
- Sign-off counts a phase that reaches none of the top's registers (engines 2
  to 5) from the phase's latency where its generated clock is defined, the
  engine's clock mux input. The flow's phases start at the divider, so it
  names that pin as the reference. A first trial counted from the root with
  the divider's latency taken off, and read -520.8 ps at WC on
  ``scan_in[102]`` into engine 4 where sign-off reads -199.7 ps at SS
  (top-signoff-7). Counted from the mux input, the flow reads -226.5 ps at WC
  there (a probe on the trial's global-route database with its global-route
  parasitics).
- The ECO loads an empty SDC and reads its constraints once. The routed
  stage's SDC carries the functional hold exception on the scan ports, which
  a second read cannot take back: the first trial, which loaded it, found no
  hold miss on the scan ports at all.
- After ``repair_timing -hold``, the endpoints still under its margin get
  buffers of their own in front of their pins (``flow/common/hold_buffers.tcl``),
  one a pass, while the endpoint's setup slack stays over 10 ps
  (``ECO_HOLD_SETUP_MARGIN``). The script was first tried on the partition's
  hand-off at the fast corner alone, with a setup margin that every buffer
  breaks, to see the take-out path work.

The repair, in the flow's view
------------------------------

Top-route-7's SPEF at both corners (WC and BC), both modes at once. The
global route and the figures are this run's (``6_0_eco.log``).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WC
     - Hold WC (TNS)
     - Hold BC (TNS)
     - Slew / capacitance misses
   * - before
     - -342.6 ps
     - -221.6 ps (-42,840.3)
     - -158.2 ps (-45,439.4)
     - 675 / 5
   * - management tree (as top-eco-1: 6 chain buffers out)
     - -342.6 ps
     - -221.6 ps (-8,907.7)
     - -131.9 ps (-27,232.5)
     - 675 / 5
   * - 14 leaf copies
     - -342.6 ps
     - -221.6 ps (-8,784.0)
     - -131.9 ps (-26,975.4)
     - 675 / 5
   * - design repair (249 buffers, 139 cells resized) and hold repair to 6 ps
       (4,687 buffers; top-eco-1: 3,851)
     - -342.6 ps
     - +6.0 ps (0)
     - -22.6 ps (-2,061.1)
     - 115 / 0
   * - hold buffers: 428 at 211 endpoints in 7 passes, 162 taken out again
       for setup
     - -342.6 ps
     - +6.0 ps (0)
     - -4.3 ps (-36.1)
     - 115 / 0

The worst hold at WC before the repair is now on the scan ports into engine
4's scan inputs (-221.6 ps). The 163 endpoints left under 6 ps at BC are engine 0's
read stage inputs from the fabric read ports, where one more buffer would
take the setup slack under 10 ps at WC: the read stage's beat clock reaches
these registers about 120 ps after the port budget's mean register at FF
(top-signoff-7's worst FF hold path), which narrows the window from both
sides. In all, 5,378 new cells, 8,565 nets routed again globally (30 s, no
overflow).

The detailed route
------------------

From the guides, every signal wire removed, as in top-eco-1:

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
     - 25,634
     - 4,895
     - 3,441
     - 236
     - 11
     - 0

2 hours 49 minutes, 37.2 GB at the peak (top-eco-1: 2 hours 40 minutes,
36.5 GB). The final report and GDS followed in 20 minutes. Layout picture:
``runs/copy_top_eco_2.png``.
