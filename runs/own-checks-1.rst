Own checks 1: flat timing, hierarchy skew, clock slew and idle power
====================================================================

The first runs of the project's own checks for the targets that the sign-off
command does not measure (``make flat-timing hierarchy-skew clock-slew
idle-power`` from ``flow/checks_own.mk``). No routed top exists yet, so the
flat checks ran on the top's second placement (top-place-2, after its setup
repair) with parasitics estimated from placement, around the routed partition
before its hold ECO (``copy_engine/base/6_final``). The top has no clock tree in
that database. Every figure of the top below is therefore a test of the
scripts, not of the design, and the partition figures are those of the
database before the ECO.

.. list-table:: Inputs
   :header-rows: 1

   * - Item
     - File
   * - Top netlist
     - ``write_verilog`` of ``3_6_place_repair_timing.odb`` (top-place-2)
   * - Top parasitics
     - ``estimate_parasitics -placement -spef_file`` on the same database
   * - Partition netlist and parasitics
     - ``copy_engine/base/6_final.v`` and ``6_final.spef``, read under
       ``u_engine_0`` to ``u_engine_5`` by ``read_spef -path``
   * - Activity
     - the bench's ``idle`` and ``workload`` runs on RTL, toggle counts inside
       each run's own window (``idle_start_ns`` to ``idle_end_ns``, 2,000 ns;
       ``workload_start_ns`` to ``workload_end_ns``, 5,088 ns)

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top netlist with the partition netlist
in ``sta``, one corner and mode a session, reads the top's SDC and all seven
parasitic files, and walks every endpoint. The endpoint sums equal the timer's
own TNS in every run, so no endpoint is missed.

.. list-table:: Flat timing on the placed top (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Worst boundary setup
     - Worst partition-internal hold
     - Run time (s)
   * - func, SS
     - -6,794.2
     - -6,844.8
     - -4,781.8
     - -30.3 (``u_engine_1``)
     - 1,109
   * - func, FF
     - -4,178.5
     - -4,393.3
     - -3,382.3
     - -32.8 (``u_engine_1``)
     - 869
   * - shift, SS
     - -4,594.6
     - -6,163.8
     - -4,594.6
     - -30.3 (``u_engine_1``)
     - 1,510
   * - shift, FF
     - -3,172.0
     - -3,989.7
     - -3,172.0
     - -32.8 (``u_engine_1``)
     - 1,189

.. code-block:: text

   worst setup paths across a partition boundary, func slow:
      -4781.8 ps  engine_link[2].u_link_stage/u_write/wr_credit$_SDFF_PN0_/QN -> u_engine_2/wr_credit_q$_DFF_P_/D (core_clk)
   worst hold paths across a partition boundary, func slow:
      -6844.8 ps  u_engine_2/u_write_builder/wr_data[210]$_DFF_P_/QN -> engine_link[2].u_link_stage/u_write/entry[2].word[210]$_DFF_P_/D (core_clk)
   FAIL flat setup func slow: WNS -6794.2 ps, boundary WNS -4781.8 ps, margin 0.0 ps

The top's clock nets are unbuffered, so its registers see 1.4 to 6.7 ns of
clock latency against 0.6 to 1.2 ns at the partitions' registers, and every
boundary path is off by that difference. The partition-internal hold misses
differ by instance (-8 to -33 ps at FF) although the six copies are the same
netlist, so they come from what the top's net delivers at each engine's clock
pin. Both go away only with the top's tree, and
the same runs on the routed top are the first real figures.

Hierarchy skew
--------------

``scripts/hierarchy_skew.tcl`` loads the same way and groups every register
clock pin by clock and level. The mean of early and late arrival is taken, as
in the partition's own skew check, and each shift phase is judged on its own
since the phases are a quarter period apart by design.

.. list-table:: Skew on the flat layout (ps)
   :header-rows: 1

   * - Mode, corner
     - Within a partition (limit 80)
     - Across the hierarchy (limit 100)
     - Run time (s)
   * - func, SS
     - 48.8
     - 6,182.4 (``core_clk``)
     - 1,112
   * - shift, SS
     - 48.8
     - 5,984.8 (``shift_clk_0``)
     - 813
   * - func, FF
     - 52.6
     - 4,117.7 (``core_clk``)
     - 394
   * - shift, FF
     - 52.6
     - 4,090.3 (``shift_clk_0``)
     - 298

.. code-block:: text

   core_clk     u_engine_2       10419      566.0      614.6     48.6       80
   core_clk     u_engine_1       10419     1149.8     1198.4     48.6       80
   core_clk     top              11400     1364.5     6748.5   5384.0      100  over
   FAIL hierarchy skew func slow: 48.8 ps within a partition (limit 80), 6182.4 ps across the hierarchy (limit 100)

The routed partition holds 48.8 ps (SS) and 52.6 ps (FF) inside every
instance, within its 80 ps. Across the hierarchy the engines alone spread from 566 to 1,198 ps, because
the top's unbuffered net reaches their clock pins at different times.

Clock slew
----------

``scripts/clock_slew.tcl`` reads a level's own database and parasitics,
finds every pin that a clock reaches (buffers, clock gates, muxes, register
and macro clock pins) and reads its slew. Neither level's SDC sets
``set_max_transition -clock_path``, so the script says so, reports the slews
and judges them only against ``SLEW_LIMIT`` when one is given.

.. list-table:: Partition clock slew (ps), both modes alike
   :header-rows: 1

   * - Corner
     - Worst tree pin
     - Worst register or macro clock pin
     - Run time (s)
   * - SS
     - 92.9
     - 72.3 (a staging macro's ``rclk``)
     - 157 to 280
   * - TT
     - 93.1
     - 66.4 (``u_source_realigner/sectors_left[0]``)
     - 130 to 219
   * - FF
     - 98.1
     - 64.2
     - 108 to 210

The worst tree pins are the inputs of the leaf buffers behind the
``u_destination_realigner`` queue gates (``clkbuf_leaf_*_g_queue[0].queue_clock/A``),
where one ``ICGx1`` drives a dozen ``BUFx24``. Note that 66.4 ps at TT is over
the sign-off command's clock-pin slew bar for ASAP7 (60 ps at typical), so its
``clocks`` check is expected to fail on this database.

The placed top reads up to 11,367 ps at SS on its unbuffered nets, as
expected, with 13,115 tree pins.

Idle power
----------

``scripts/idle_power.py`` builds the bench on RTL with Verilator toggle
coverage, runs ``+test=idle`` and ``+test=workload`` once to read their
windows and once more to count toggles inside them only, and maps each bit's
count onto the flat netlist: register outputs by the register's RTL name, and
the output pins of the kit cells and staging macros by path.
``scripts/idle_power.tcl`` then annotates these pins in ``sta`` (typical
corner, ``func``, full parasitics) and lets the timer propagate the rest.

Three things had to be fixed before the counts could be trusted:

- Verilator's coverage file sums a point over all instances of a module that
  is not inlined, so engine 0 held six engines' toggles (68,706 clock edges in
  a 5,725-cycle window). The bench is now built with ``--flatten``.
- Signals wider than 256 bits are not counted by default, which left 36% of
  the top's registers unmatched; ``--coverage-max-width 4096`` covers them.
- Coverage names each member of a packed struct, while the netlist numbers
  its bits as one vector. Member order is taken from the RTL's typedefs.

.. list-table:: Registers matched by name
   :header-rows: 1

   * - Bench build
     - Top
     - Each engine
   * - flattened, default width
     - 36.0%
     - 54.9%
   * - flattened, all widths
     - 97.9%
     - 57.5%
   * - flattened, all widths, struct members mapped
     - 12,924 of 12,925
     - 10,427 of 10,431

Propagated activity counts every transition the logic functions allow, so
the workload's combinational power comes out high (215 mW a partition,
where an earlier sign-off trial of the partition alone gave about 32 mW of
standard cells over its whole workload run). The verdict therefore uses a
lower bound of the workload, its registers, clock cells and leakage alone.

.. list-table:: Standard-cell power at TT (mW), macros excluded
   :header-rows: 1

   * - Level
     - Workload estimate
     - Workload lower bound
     - Idle
     - Idle share of the bound
   * - top
     - 375.5
     - 73.0
     - 1.246
     - 1.7%
   * - each engine
     - 215.3 to 219.2
     - 35.6 to 39.3
     - 0.151
     - 0.4%
   * - all
     - 1,680.2
     - 300.1
     - 2.155
     - 0.7%
   * - staging macros (not judged)
     - 242.6
     -
     - 6.187
     -

.. code-block:: text

   PASS idle power: 2.155 mW idle, 0.7% of the workload's lower bound of 300.065 mW (0.1% of its estimate of 1680.214 mW), limit 15%

In the idle window the engines' register clock pins see no edge (0.00 toggles
a cycle against 0.96 to 1.10 under the workload), so their root gates hold the
whole partition tree still, and the top's own registers see 0.01. The idle
figure still lacks the top's clock tree, which does not exist yet and whose
trunk to the root gates runs in idle.

Run times
---------

Every session above ran on one thread of two cores that another job's
simulations shared, so the times are long. The first flat session, on a
quieter machine, took 267 s (175 s of it reading libraries, netlists and the
seven parasitic files). Idle power took 227 to 435 s to build the bench, 46 s
for the four runs and 493 to 1,025 s in ``sta``. The whole target, run last
through ``make idle-power``, took 715 s and gave the same figures.

Bad inputs
----------

Each check was seen to fail once.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - flat timing
     - ``FLAT_TOP_PARASITICS`` unset
     - ``FAIL cannot run: FLAT_TOP_PARASITICS is not set``
   * - flat timing
     - a partition netlist without ``copy_engine``
     - ``FAIL cannot run: u_engine_0 holds no cells``
   * - flat timing
     - the placed top (no tree)
     - ``FAIL flat setup``, ``FAIL flat hold`` in all four runs
   * - hierarchy skew
     - a missing parasitics file
     - ``FAIL cannot run: ... missing.spef is not readable``
   * - hierarchy skew
     - the placed top (no tree)
     - ``FAIL hierarchy skew``, 6,182 ps across the hierarchy
   * - clock slew
     - a missing parasitics file
     - ``FAIL cannot run``
   * - clock slew
     - ``SLEW_LIMIT=60`` at TT
     - ``FAIL clock slew``, 59 pins over 60 ps
   * - clock slew
     - a copy of the partition SDC with ``set_max_transition -clock_path 75``
     - ``FAIL clock slew``, 30 pins over 75 ps (the SDC's limit, read back)
   * - idle power
     - a missing toggle file
     - ``FAIL cannot run``
   * - idle power
     - the first toggle counts (36% of the top's registers matched)
     - ``FAIL cannot run: top has 36.0% of its register outputs matched``
   * - idle power
     - the workload's counts given as the idle run's
     - ``FAIL idle power: 1680.214 mW idle, 559.9% of the workload's lower
       bound``

What failed or went unchecked
-----------------------------

- No check has run on a routed top, so flat timing and hierarchy skew have no
  sign-off figure yet, and the rows in signoff/pending stand.
- The partition was read before its hold ECO. The ECO's database was not
  written in time for these runs.
- Idle power judges standard cells against a lower bound of the workload. The
  duty of every annotated pin is one half, since toggle coverage counts edges
  only, and nets that carry no RTL name take the timer's propagated activity.
- The top's clock slew and power on a placement mean nothing for the design.
- The activity comes from the RTL as it stood at the run, which is newer than
  the netlists in two top files (``link_stage``, ``completion_status``). Names
  still matched for all but five registers.
- The partition's worst register clock pin slew at TT (66.4 ps) is over the
  sign-off command's 60 ps bar for ASAP7. The tree needs a stronger driver
  behind the realigner queue gates before the partition can pass ``clocks``.
