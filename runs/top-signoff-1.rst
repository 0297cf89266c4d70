Top sign-off 1: the first routed top under the sign-off command and own checks
==============================================================================

The routed top of top-route-3 (run B: detailed route stopped after its second
iteration with 17,646 violations, then the final report and GDS), with the
partition's hand-off (engine-eco-2) inside, judged by ``signoff run`` in both
workload configurations and by the project's own checks. SPEF from the final
report for both levels.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (command)
     - Result
   * - chain and phase-group map (``make copy_top-scan-chains``)
     - pass: 175 chains traced, 13,191 top flops on them and 4 off by design,
       425 to 435 flops across both levels (2.4%), 0 lockup latches; map in
       ``runs/copy_top.chains.txt``
   * - scan shift through every chain, Icarus, both final netlists
       (``make copy_top-scan-shift``)
     - pass (compile 45 s, simulation 1,053 s on one core)
   * - flat timing (``make flat-timing``; func at SS repeated in a work
       folder of its own, see below)
     - fail: func SS setup -463.5 ps, hold -253.3 ps; func FF setup -92.2 ps,
       hold -208.2 ps; shift SS setup -177.1 ps, hold -454.9 ps; shift FF
       setup +249.3 ps, hold -279.5 ps
   * - skew (``make hierarchy-skew``)
     - fail: within a partition 44.7 ps (SS) and 44.2 ps (FF) against 80 ps;
       across the hierarchy 259.8 ps (func SS), 238.6 ps (func FF) and
       477.1 ps (shift SS) against 100 ps
   * - clock slew (``make clock-slew``)
     - passes only because the SDC sets no clock slew limit: the worst clock
       tree pin reads 95.8 to 101.3 ps in the partition and 399.5 to 412.8 ps
       at the top
   * - idle power (``make idle-power``)
     - pass: 6.767 mW idle, 2.5% of the workload's lower bound of 270.4 mW
       (0.4% of its estimate of 1,897.0 mW), limit 15%

Flat timing's first run at func SS read a Liberty copy that the clock slew
check, started beside it, was still writing (``unterminated string constant``)
and gave no verdict; it was run again alone with its own copies
(``CHECKS_WORK=build/checks_fs``). The worst flat paths:

.. code-block:: text

   func SS setup  -463.5 ps  u_descriptor_dispatch/desc_data[256] -> u_engine_5/desc_data_q[256]
   func FF hold   -160.0 ps  u_engine_2/sts_detail[21] -> engine_link[2].u_link_stage/status_data[21] (boundary)
   shift SS hold  -179.9 ps  u_engine_1/busy -> u_register_port/busy_sync[1].u_sync/stage_1 (boundary)

Sign-off, staggered-shift workload
----------------------------------

``signoff run signoff/copy_top_shift.toml -j 4`` (CPUs 6 to 9), started before
the register address allowance and the crossing entries were added to the
configuration:

.. code-block:: text

   PASS  lock, size, design, equiv, coverage, bench (16 of 16), grid, parasitics, corners, macros, rtl,
         exceptions, constrained, sdc
   N/A   antenna (the kit has no antenna rules), frozen, rebuilt
   FAIL  structure    reg_addr[0], reg_addr[1] unread, not yet allowed
   FAIL  placement    taps: 222.37 um from FILLER_0_10204 at (552.096, 1.08) to a tap; 406 cells too far
   FAIL  crossings    1,615 crossings with no [[crossing]] entry
   ERROR power, ir    the workload test=shift fails on the final netlist: write_builder.sv:607
                      assertion in u_engine_2, at 226 ns
   FAIL  electrical   slew: 696 pins over at SS; test_mode at u_clock_control/engine[5].u_clock_mux 3.139 ns (at most 0.32)
   FAIL  slack        setup func SS -443.8 ps (desc_data[256] to u_engine_5, 1,828 endpoints);
                      hold func SS -209.1 ps (reg_wdata[31]); hold shift SS -456.0 ps (scan_in[145] to the register port's SI)
   FAIL  gatesim      21 of 22: final/test=shift fails from every start (copy_engine.sv:478, a_read_ready in u_engine_0)
   FAIL  clocks       port skew func SS 78.9 ps (at most 44.4), engine_link[4] fab_rd_ready;
                      clock slew TT 234.5 ps (at most 60), u_descriptor_dispatch/u_queue/pointer[0].u_write_sync;
                      port skew shift SS 343.7 ps (at most 250), u_register_port/address[7]

The run was then stopped by the kernel's out-of-memory killer (30.5 GB
resident) after 3,817 s, before routing, DRC, LVS, the mutants and the
record had finished, so it gives no verdict. Structure and crossings pass
since under ``--only`` with the committed configuration.

Sign-off, functional workload
-----------------------------

The first run (``-j 6``, beside the shift run and the own checks) was stopped
by the kernel's out-of-memory killer after 4 minutes, with about 11.7 GB
resident; it had passed lock, size and design and reported equivalence
passing. It was run again once the own checks were done (``-j 5``):

.. code-block:: text

   PASS  lock, size, design, structure (7 of 7), bench (16 of 16), crossings (10 of 10), coverage
   PASS  equiv, grid, macros, rtl, power, parasitics, corners: each failed only on its pending row,
         written before the top was routed, which the command asks to remove
   N/A   antenna (the kit has no antenna rules), frozen, rebuilt
   FAIL  placement    taps, as in the shift workload run
   FAIL  gatesim      21 of 22: final/test=shift, as in the shift workload run
   ERROR ir           power.sources ['M9', 20.138, 8.095] lies on no wire of VDD (and of VSS)
   FAIL  electrical   test_mode 3.139 ns at SS, as in the shift workload run
   FAIL  slack        as in the shift workload run

Routing, DRC, LVS, clocks, the mutants, levels and the record had not
reported when this record was written: after 62 minutes DRC had finished 115
of its 594 windows, at three at a time; the run could not end within the
session, was stopped, and gives no verdict. The clocks figures in ``signoff/pending`` come
from the shift workload run, which judged the same layout and modes.

The drop was not computed: the committed feed points no longer lay on the
grid's M9 straps. ``flow/copy_top/power_sources.tcl`` was run again on the
final layout and the file it writes is committed; a run of power and drop with
it was started and stopped again, so that it would not take the memory that
the sign-off run needed. The drop is not measured yet.

Findings
--------

- Crossings: the configuration listed no crossing. The reset synchronizers,
  the control synchronizers, both FIFOs' Gray pointers (with their queue
  clears as ``gated_by``), the FIFO words (qualified) and ``scan_in`` into the
  partitions (static) are now listed, and ``--only crossings`` passes.
- Structure: ``reg_addr[1:0]`` are unread by design (a byte address whose low
  bits the word-wide register port ignores) and are now allowed, and
  ``--only structure`` passes.
- Placement: the tap cells of the bands beside the partitions were removed
  when the bands were closed, but the filler step still fills the bands' rows,
  so 406 fillers stand up to 222.4 um from a tap. The bands' rows should be cut
  instead.
- Power and drop in the shift workload: the run fails on the final netlist at
  226 ns on the write builder's credit assertion in ``u_engine_2``. The
  partitions run as RTL there, beside a gate-level top whose link-stage flops
  shift, so a partition counts the credits that the shifting stages return.
  The partition's own netlist is not given as its model.
- Signal slew: ``test_mode`` reaches the partitions' clock muxes with 3.1 ns
  of slew at SS, since the net from the centre of the north edge is not
  buffered.
