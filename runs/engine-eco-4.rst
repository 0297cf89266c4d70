Engine ECO 4: a larger hold margin, trial
=========================================

The partition's ECO stage (``make -f flow/Makefile eco``) run again on
engine-route-2's final database with ``ECO_HOLD_MARGIN`` at 10 ps in place of
6 ps, to take up the 6.9 ps that the reroute had cost one scan input of
engine-eco-3. Everything else as in engine-eco-3: 8 threads on CPUs 0 to 7,
the same leaf copies for the clock slew.

The stage made the same three leaf copies and 347 hold buffers (79 in
engine-eco-3), 350 new cells in all. In its own view, before the repair, hold
stood at -11.6 ps at WC and -10.0 ps at BC. Its detailed route ended clean
after seven iterations (1,193, 445, 438, 3, 2, 2 and 0 violations; 23 minutes
48 seconds, 23.5 GB at the peak). The GDS and the views were written from it.

Sign-off
--------

``signoff run`` in both workload configurations, each with an output folder
of its own, the functional run ``-j 4`` on CPUs 0 to 3 with every check but
bench, coverage, mutants, frozen and faults, the shift run ``-j 3`` on CPUs 4
to 7 with lock, power, ir, slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - Item
     - engine-eco-3
     - engine-eco-4
   * - setup slack, func SS
     - +4.6 ps
     - +2.4 ps
   * - hold slack, FF (both modes)
     - -0.9 ps, 1 endpoint
     - -3.9 ps, 5 endpoints, 6.6 ps in all
   * - worst hold path
     - ``u_guard_engine/contribution_entry[308]`` to the scan input of
       ``u_destination_realigner/g_queue[1].entry[90]``
     - the same
   * - port skew at FF, clock slew at TT
     - 33.4 ps, 38.9 ps: pass
     - 34.9 ps, 39.0 ps: pass
   * - power, functional / shift workload
     - 76.5 / 26.5 mW
     - 76.6 / 26.6 mW
   * - static drop VDD, VSS
     - 0.657%, 0.686%
     - 0.657%, 0.686% (limit 0.6%)

The functional run passed 22 checks (DRC, LVS, routing, equivalence, RTL,
gate-level simulation among them) and left ir, slack and record open; the
shift run passed lock, power, ir, clocks and electrical and left slack open.

So the larger margin made the one miss worse and added four more. In the
signoff's report the capture clock of that scan input arrives 55 ps after its
launch clock at FF, through a leaf buffer of the destination realigner's
second queue that takes 60.6 ps with 19 loads. The stage's view and
sign-off's disagree on this path by more than the 10 ps margin. We looked for
the cause and did not find it: the flow's SPEF and the one that sign-off
extracts at FF hold the same values (they differ in how net names with a
slash are escaped), and with the flow's SPEF read, only the tree's dummy
loads and ``test_mode`` have unannotated drivers. Setting the cut layers'
resistance in the database before extraction, as sign-off does, left the
extracted SPEF unchanged, so that was not taken into the flow.

The hand-off stays engine-eco-3: its GDS was written again from its final
database (``do-gds`` in the ECO's flow variant), and its views again one
corner a session. The flow keeps the 6 ps margin, and the stage's comment
says why. The open item for the hold miss is unchanged.
