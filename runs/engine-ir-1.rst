Engine IR 1: the partition's drop map and a denser grid, trial
==============================================================

A diagnosis of the partition's static drop and of its one clock pin over the
slew limit, on the hand-off of engine-eco-2, and a trial of a denser grid and
a different clock slew ECO. The trial's changes are not in the flow: its
route was stopped before it finished, so nothing here is signed off, and the
flow still builds the grid and ECO of engine-eco-2.

Drop map
--------

The sign-off command's drop solver, with its settings, run by a script of our
own on engine-eco-2's layout and per-instance power (functional workload):

- Every worst node is in the staging macro row (y above 67.9 um). VDD is worst
  at ``gen_row[0].gen_column[1]`` (4.60 mV, 0.657%), VSS at
  ``gen_row[0].gen_column[0]`` (4.80 mV, 0.686%).
- The M5 straps at 5.4 um cross some macros only once per net: at
  ``gen_row[0].gen_column[1]`` one VDD strap carries the macro's current,
  about 1.2 mA through each of its six M5 to M6 vias. The worst node is
  2.4 um from an M6 strap; with M4 and M5 taken as ideal it reads 1.40 mV in
  place of 4.60 mV, so most of the drop is along the macro's M4 bars and that
  strap.
- Next in line, also over 0.6%: ``staging_clock_buffer_1_8`` draws 84 uA and
  sees 4.49 mV, 1.2 um along the 18 nm M1 and M2 rails from its via stack
  (2.6 mV in the rails, 1.8 mV in the V1 to V4 vias); a clock leaf at
  (9.6, 84.8) um sees 4.41 mV on VSS.
- The shift workload reads 0.17% and 0.18%.

Trial grid
----------

M5 straps of the cell grid at 2.7 um in place of 5.4 um, and M5 straps of
each staging macro's own every 2.7 um, joined to its M4 bars and to the M6
straps. The M6 straps, the halo and the pins stay as they were; the abstract
written from the trial's global route has the same 1,043 pins, signal and
power, as the hand-off's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Drop VDD
     - Drop VSS
   * - trial grid rebuilt on engine-eco-2's placement
     - 0.34%
     - 0.35%
   * - trial grid, the trial's own placement after global route (4,450
       cells with no power of their own by name given their cell type's
       median)
     - 0.40%
     - 0.36%
   * - the same, those cells at their cell type's maximum
     - 0.52%
     - 0.50%
   * - shift workload, the trial's placement
     - 0.09%
     - 0.07%

After global route the trial read setup +1.3 ps and hold +26.3 ps at WC, hold
+11.6 ps at BC (engine-route-2's flow: +2.3, +18.4, +11.9). M5 use in global
routing rose from 10.9% to 12.7%, with no overflow. Its detailed route had
2,843 violations after its second iteration (2,081 on the present grid at the
same point) and was stopped there to free memory for the top's detailed
route. Not checked: DRC of the trial grid, whether its route converges, port
skew and setup at sign-off.

Clock slew
----------

The ECO's search for a leaf nearer to a register than its own matched the
tree's name as a pattern, and the brackets in ``g_queue\[1\]`` made it match
nothing: ``clkbuf_leaf_13`` of the same tree stands 37 um from
``u_destination_realigner/g_queue[1].entry[48]``, against 87 um for its own
leaf. The 67.4 ps of engine-eco-2 therefore comes from that fault, not from
the layout.

A trial ECO gave each register clock pin over 55 ps a copy of its leaf
buffer, driven from the leaf's input net, placed halfway from that net's
nearest pin to the register, with the leaf's sinks nearer to it. On
engine-eco-2's database, without detailed routing and at global route
estimates, the three pins that got copies read 15 to 25 ps in place of 57 to
73 ps; the copies stood 18.5, 8.5 and 29.4 um from their registers, and
``g_queue[1].entry[48]`` was clocked 34 ps later, ``wr_valid`` 11 ps later
and ``sectors_left[0]`` 77 ps earlier. The macros' clock pins, which the ECO
leaves alone, read 67 to 71 ps at placement parasitics on the trial's
placement (about 55 ps routed in engine-eco-2).

A later trial (engine-eco-trial-3) ran that leaf-copy ECO to the end on the
routed partition (a copy of engine-route-2's final database, flow variant of
its own, 8 threads): three copies, 79 hold buffers, 82 new cells in all, and
a detailed route that ended clean after six iterations (639, 399, 394, 2, 2,
0 violations; 22 minutes, 23.4 GB at the peak). Its final report's database
and SPEF were read by the project's clock slew script at TT with a limit of
60 ps: the worst register or macro clock pin reads 59.9 ps (a staging
macro's ``rclk``), against 67.4 ps at ``g_queue[1].entry[48]`` on
engine-eco-2. Counting every pin of the tree, the worst is now the input of
the third copy at 114.1 ps (the long input net from the leaf's input), where
engine-eco-2's worst was 96.2 ps at a leaf's input; that script judges every
tree pin, while the sign-off command's clock slew figure names a register's
clock pin. Not run on it: the sign-off command, setup and hold at sign-off,
port skew, DRC and LVS. The trial's ECO script is not in the flow.
