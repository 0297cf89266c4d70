Top sign-off 6: DRC of top-route-7, and the partition judged again
===================================================================

Two runs of ``signoff run`` on the hand-off of that time: the routed top of
top-route-7 with the partition's hand-off engine-eco-3 inside.

The partition
-------------

The partition's GDS had been written again after engine-eco-3's sign-off
(engine-eco-4), so the top's run counted each copy at 0 mW (top-signoff-5).
Its functional run was repeated with every check but bench, coverage,
mutants, frozen and faults (``-j 4``, its own output folder), and its shift
run with lock, power, ir, slack, clocks and electrical (``-j 2``):

.. code-block:: text

   functional  SIGNOFF PARTIAL: 22 passed (DRC, LVS and routing among them, on the GDS as
               written again); open: ir (0.657% on VDD, 0.686% on VSS, limit 0.6%), slack
               (hold at FF -0.9 ps at one scan input), record; power 76.517 mW
   shift       SIGNOFF PARTIAL: lock, power (26.538 mW), electrical, ir, clocks pass; open:
               slack (the same scan input)

The figures equal engine-eco-3's: the GDS was written from the same
database.

DRC of the top
--------------

``--only drc -j 8``, its own output folder, on CPUs shared with the partition's
runs and the ECO stage's first half (top-eco-1):

.. code-block:: text

   FAIL  drc   3 of 4 items passed, 3,718 s
               fail pending/*: nothing fails under the pending row copy_top:drc: remove the row
               note: the deck ran on 684 of the die's 3420 windows; --seed draws others
               note: 998360 markers lie in 17 rules that stock blocks break too, and are
               not judged

The deck finds nothing in the 684 windows that the command drew (a fifth of
the die); this is the first DRC of a routed top to end. The only failure is
the open item, which said that DRC had not been run to the end.

Routing and LVS of the top
--------------------------

Started twice and stopped twice, not judged:

- ``--only routing,lvs -j 2``: the routing check exports the layout, traces
  every wire (a Python process that grew to 23 GB), and then runs the
  router's checker strip by strip: its first strip, 46.6 um wide of the
  die's 899 um, took nine minutes on two threads, about three hours for the
  die at that rate. It was stopped after 12 minutes, with the DRC run and
  the ECO stage short of memory.
- ``--only lvs -j 2``: it begins with the same trace of every wire (19.6 GB
  after ten minutes), and was stopped to give the ECO's detailed route
  (36 GB) the memory.

Both wait for the next routed top, with the machine's memory to themselves.

Power and drop of the top
-------------------------

``--only power,ir -j 1``, its own output folder: the power check passed,
with the note that each ``copy_engine`` counts with the 76.52 mW of its own
run, so the partition's repeated run serves the top's drop again. The drop
solve was then stopped to leave the memory to the ECO's detailed route, and
the drop of this layout stands as the command's script by hand gave it
(top-signoff-5).
