Top sign-off 8: the routing check on the ECO's layout (top-eco-1)
=================================================================

``signoff run signoff/copy_top.toml --only routing -j 2`` on top-eco-1's
layout, the top's hand-off judged in top-signoff-7, with nothing else of
size running for its first 20 minutes; two tries of the ECO stage's first
half (top-eco-2, up to about 13 GB each) and two probes of its database ran
beside it after that.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 4026 s
           fail pending/*: nothing fails under the pending row copy_top:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Every item of the check itself passes:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - rules (the router's checker afresh, the LEF's rules)
     - 0 violations
   * - opens
     - 0 of 76,050 signal nets open
   * - shorts
     - 0 shorts
   * - inside
     - 0 signal nets with a wire or pin wholly outside the die
   * - top_layer
     - 0 nets above M7
   * - top_supply_layer
     - 0 nets above M9

The one failing item is the pending row for routing, which had listed the
check as never run: the row is removed, with its twin in the shift workload's
configuration, which names the same layout files. The shift configuration's
own run of the check was not made.

Figures: 3,028,110 um of signal wire (M2 1,028,350, M3 801,186, M4 630,060,
M5 291,752, M6 261,215, M7 15,546 um), 801,106 vias.

How the run went: the check first traced every wire, via, pin and fill shape
(about 17 GB in the python process, then freed to 3.4 GB), then ran the
router's checker in 16 strips of about 46 um across the die, one at a time
on two threads, about 2 minutes and up to 15 GB each, and then all 16 again
with another tile size (17 and 21.3 um), so that markers at a tile's edge
that the second pass does not repeat are dropped. The first pass raised
markers in 7 strips (corner and metal spacing, end-of-line keep-out on M2 and
M4); none stood in the result. In top-signoff-6 and top-signoff-7 the check
was stopped or left out, at nine minutes a strip, while DRC and the other
runs shared the machine.
