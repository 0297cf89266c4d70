Top route 10: the current RTL to global route on early views
=============================================================

A trial of the top on the RTL of bench-7, from synthesis to global route
(``make -f flow/copy_top.mk copy_top-early-views copy_top-grt`` in a work
folder of its own, six threads on CPUs 8 to 13). The partition's views stand
in from engine-route-4's tree stage (``COPY_ENGINE_EARLY`` at its
``4_cts.odb``, whose model now takes the tree's latency). The tree stage
balanced against the committed 299 and 184 ps. Nothing here is routed in
detail: the top's hand-off stays top-eco-2, of earlier RTL.

Results
-------

Tree stage (WC): the core registers span 1,069.3 to 1,132.1 ps (mean
1,089.1 ps) against the partitions' 1,055.4 to 1,084.2 ps; the management
clock net reads 295.3 ps of edge after the clock net slew pass, which
changed nothing on it. The stage's repair ended at setup -112.4 ps on
``u_engine_1/wr_credit`` and hold -97.1 ps on engine 0's write stage credit
register, whose input is now the port's take.

Global route: 3 overflows (2 on M6, 1 on M3), 3,239,241 um, 17 min 27 s,
5.7 GB. Timing on the global route's parasitics (a probe, both corners
loaded, clock wires on M5 as at the tree stage):

.. code-block:: text

   worst slack max -258.29
   worst slack min -104.02
   tns max -206898.38
   engine_link[5].u_link_stage/u_read/fab_rd_ready$_DFF_P_/D  1883.84  2142.13  -258.29 (VIOLATED)
   engine_link[1].u_link_stage/u_write/load_select[3]$_SDFF_PP0_/D  1927.50  2111.34  -183.84 (VIOLATED)
   u_engine_4/rd_data[24] (copy_engine)  1583.20  1762.93  -179.73 (VIOLATED)
   engine_link[4].u_link_stage/status_data[26]$_DFF_P_/D  756.18  652.16  -104.02 (VIOLATED)

The read stages' ready registers, from the reset control's synchronizer,
stay the worst class (-332.0 ps at WC on top-route-9's sixth run). The hold
misses on the status stages' data follow the early views, whose clock to
output comes from the partition's tree stage; they are not judged here.

Not run
-------

Detailed route, ECO and sign-off of this top. The next top run starts from
engine-route-4's hand-off views.
