Bench 4: coverage and mutants at the RTL freeze
===============================================

``signoff run signoff/copy_top.toml --only lock,design,bench,coverage,mutants``
on the frozen RTL (runs/rtl-freeze.rst), two jobs, on a machine shared with
the flow runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - bench, eleven runs
     - 16 of 16 items pass, ``link_beats_per_cycle`` 0.9997
     - 818
   * - coverage
     - lines 100% (1,300 of 1,300), branches 100% (510 of 510); two
       exclusions, each matching two points
     - 631
   * - mutants
     - 28 of 30 caught, 19 of 20 in control logic
     - 1,922

Survivors, as the command lists them:

- ``reset_control``: ``engine_reset_hold[4]`` stuck at 1. Its only load is the
  enable of engine 4's root clock gate, which then stays open.
- ``clock_gate``: a test enable inverted at the SE pin of one of engine 5's
  write builder gates, which then stays open while ``scan_en`` is 0.
- ``source_realigner``: ``gate_hold`` stuck at 0 in one term of a clock
  gate's enable in engine 4.

Each changes only when a clock gate opens. No bench run showed a changed
output for any of them, and no test was added for them in this run.
