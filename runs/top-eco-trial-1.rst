Top ECO trial 1: slew and hold repair on the routed top-route-4
===============================================================

The top's ECO stage (``make copy_top-eco``, ``flow/copy_top/eco.tcl``) run on
a copy of top-route-4's final database, SPEF and SDC in a work folder of its
own, 6 threads on CPUs 0 to 5, hold margin 6 ps. The stage times both modes
at SS and FF with the final SPEF, repairs slew (``repair_design``) and hold
(``repair_timing -hold``, at most 10% more cells), places the new cells with
the old ones locked, removes the wires of the nets it changed, and routes
them again.

Two tries were run; neither was routed to the end.

.. list-table::
   :header-rows: 1

   * - Figure (flow's view, final SPEF)
     - Before the repair
     - After the repair
   * - setup WNS at SS / FF (ps)
     - -219.5 / +37.5
     - -219.5 / +37.5
   * - hold WNS at SS (ps)
     - -170.0 (TNS -14,643.3)
     - +6.1 (TNS 0)
   * - hold WNS at FF (ps)
     - -181.0 (TNS -43,158.9)
     - -56.6 (TNS -93.6)
   * - pins over the slew limit
     - 451
     - 69

``repair_design`` found 246 slew misses and inserted 242 buffers; the hold
repair found 3,489 failing endpoints and inserted 7,654 buffers before it
stopped short of the margin at FF (RSZ-0064). The flow's view before the
repair gives the same setup and hold figures as the sign-off run
top-signoff-2.

- First try: the detail placement failed its check (DPL-0033) on 14 overlaps.
  The resized cells were locked with the unchanged ones, and a cell that had
  grown overlapped its neighbour. The stage now locks only the cells that kept
  their size.
- Second try: placement passed (8,397 new cells, 14,233 nets of new or
  changed cells, 5,836 wires removed), and the incremental global route of
  those nets ran for over 35 minutes on one thread without finishing. It was
  stopped so that top-route-5's detailed route had the memory.

The SPEF names the tree builder's copy of the management clock's mux with a
slash in a flat name, which the timer cannot find (34 warnings STA-1648 and
STA-1650 on ``clone_1_u_clock_control/u_mgmt_mux/u_cell``); that net is
then timed without the SPEF's parasitics.

Open: the stage's incremental global route is too slow for this many nets on
the top; the ECO has not yet routed a top.
