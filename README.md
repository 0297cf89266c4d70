# Copy engine block

A cross-host copy engine with inline T10-DIF and NVMe protection handling, for a
storage-fabric PCIe switch. Six copy-engine partitions (`copy_engine`, hardened
once and placed six times) sit under a shared top (`copy_top`) that holds
descriptor dispatch, header arbitration, completion status, the register port
and one pipeline stage on every engine link. Each engine takes a descriptor,
reads the source over its own 256-bit fabric read link, puts split and
out-of-order completions back in order in an 8 KB staging ring, inserts, checks,
strips or remaps 8-byte (CRC-16) or 16-byte (CRC-64) protection information at
one 32-byte beat a cycle, and writes the result on its own write link. ASAP7,
core clock 1.125 GHz at SS, 0.63 V, 100 C, with staggered-clock scan.

![Partition after its ECO](runs/copy_engine_eco_6.png)

![Top after detailed routing and its ECO](runs/copy_top_eco_2.png)

**Status: not signed off.** The RTL is frozen (runs/rtl-freeze.rst), with
changes made since at the long links and in the status release. The write and
header link stages load their entries through gates opened from registers
alone and drive the `fab_wr_` and `fab_hdr_` pins from output registers, and
the read link stage's beat register loads every cycle without a clock gate. A
status now leaves its engine only after the ports have taken the descriptor's
last write beat and header, the PI step no longer waits for a beat beyond its
sector, and the register port keeps a reset's report through a withheld W1C.
The bench passes on it with 0.9996 beats a cycle (bench-7). **The top's
hand-off layout (top-eco-2) is of the RTL before these changes**. The current
RTL's top has been routed twice. The first (top-route-11), with one short,
its chains over the length limit and its clock tree pins up to 255.4 ps, was
not carried to an ECO. The second (top-route-12), with 35 top chains (179
scan ports) and the tree stage's slew pass on the clock ports and after the
balancing, is routed to its final report with two detailed-route markers, one
of them a short, and clock tree pins up to 89.1 ps; its ECO and sign-off are
not yet run.

The partition is laid out on the current RTL and routed to GDS, and its ECO
is the hand-off (engine-eco-6, engine-route-4). Under the sign-off command, in
both workloads, it passes every check but two (27 pass): DRC, LVS, equivalence, gate-level runs,
routing, clock slew and port skew, hold at every corner (+1.9 ps at FF, at
the staging macro's typical view), setup at +13.4 ps, and static drop at
0.45%. It misses the partition-level mutant bar (25 of 30 against 26; the
five survivors reach no port from any state that legal inputs reach,
mutant-tests-3, bench-7), and so has no passing run to record. Every clock
tree pin is within the constraints' 72 ps at every corner (54.2 ps at SS,
own script).

The top is routed to GDS on a 160 um spine (top-route-7), on a grid sized
for the partitions' functional current, and the layout of its ECO stage is
the top's hand-off (top-eco-2): it balances the management tree against the
core tree in shift mode, copies far leaf buffers, repairs slew and hold with
the scan ports timed as in shift mode, and routes with no violation. On the
first run of that stage (top-eco-1), the sign-off command's DRC finds nothing
in the 684 of its 3,420 windows that it draws (top-signoff-7), its LVS passes
(top-signoff-7), and so does its routing check: no rule violation, open or
short (top-signoff-8). On top-eco-2's layout DRC passes too, in the same
684 windows, and so do LVS and the routing check (top-signoff-9). On that layout the command
misses setup by 342.7 ps at SS on the western links, hold by 17.2 ps at FF
and by 43.8 ps in shift mode at FF (35.5 ps at SS, at engine 3's scan
inputs; 199.7 ps on top-eco-1), and the drop by 0.56 points (top-signoff-9).
Flat timing on top-eco-2's layout misses setup by 375.4 ps and hold by 7.9 ps
at SS and 43.8 ps at FF (top-signoff-9). The open items and their figures are
in `signoff/pending`. The whole block's 175 chains shift clean on
top-eco-2's netlists (top-signoff-9).

## Targets and results

Every figure names the run record under `runs/` that made it. The SRAM macro
has a typical-only view, so every figure through it is an estimate.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 888.8 ps, setup at SS with 5% OCV and 27 ps uncertainty | partition +13.4 ps routed, after the ECO's threshold swap (sign-off command); top -342.7 ps routed (sign-off command, SS), -375.4 ps flat, both on engine 0's header valid into its east stage; top on the current RTL -132.8 ps routed before any ECO (sign-off command, SS), -175.7 ps flat | engine-route-4, top-signoff-9, top-route-11 |
| Hold at SS and FF, both modes | partition +17.5 ps (SS) and +1.9 ps (FF), both modes (sign-off command, engine-route-4); top -5.6 ps (func SS), -17.2 ps (func FF), -35.5 ps (shift SS, the top's scan inputs into engine 3) and -43.8 ps (shift FF), routed (sign-off command); flat -7.9 ps (func SS), -19.1 ps (func FF), -22.9 ps (shift SS), -43.8 ps (shift FF) | engine-route-4, top-signoff-9 |
| One 32-byte beat a cycle per engine, at least 0.98 | 0.9996 (workload, current RTL) | bench-7 |
| Skew 80 ps in a partition, 100 ps across the hierarchy | partition 38.4 ps SS, 39.8 ps FF (routed, own script); hierarchy 194.8 ps SS, 115.5 ps FF, 247.8 ps shift SS on the routed top of the earlier RTL (own script) | engine-route-4, top-signoff-9 |
| Clock slew 60 ps at clock pins | partition 41.3 ps at TT (sign-off command, register clock pins), and at every clock tree pin 54.2 ps at SS against the constraints' 72 ps (own script); top 64.0 ps at TT, 1 of 13,195 pins over (sign-off command), and 188.4 to 193.8 ps at its clock tree pins against 72 ps (own script, on the earlier RTL's top); the current RTL's routed tops before any ECO 255.4 ps at func SS at `clock_net_copy_73/A`, behind the `core_clk` port, 18 pins over, then 89.1 ps at `clock_net_copy_299/A` on a delay chain's split copies, 7 pins over, with the tree stage's slew pass on the clock ports and after the balancing (own script) | engine-route-4, top-signoff-9, top-route-11, top-route-12 |
| SLVT at most 25% of cells | partition 22.5% (routed, after the threshold swap), top about 10% after placement | engine-route-4, top-place-1 |
| Partition 2:1 at 48% starting utilization | 203.9 x 101.0 um core, 47.8% at the start | engine-route-4 |
| Chains at most 450 flops, within 10% | 175 chains of 425 to 435 flops across both levels (2.4%), from the routed top of the earlier RTL; the partition's 24 of 434 to 435 on its hand-off; on the current RTL the top's 31 chains took 486 and 487 (fail), and with 35 the routed top's 179 chains hold 430 to 435 (1.2%, pass) | top-signoff-9, engine-route-4, top-route-11, top-route-12 |
| Scan shift through every chain | the whole block's 175 chains clean on both final netlists of the earlier RTL; the partition's 24 on its hand-off | top-signoff-9, engine-route-4 |
| No control output unknown after reset (four-state) | none in 3,460 samples over four resets, current RTL | engine-route-4 |
| Static IR drop at 1.25 times power | partition 0.449% VDD, 0.299% VSS against 0.6% (sign-off command); top 1.85% VDD and 2.36% VSS at the partitions' pins, with each partition at its functional 76.5 mW, against 1.8% (sign-off command); shift workload 0.82% (pass, sign-off command); the current RTL's routed top before any ECO 1.52% VDD and 1.86% VSS, shift workload 0.65% (sign-off command) | engine-route-4, top-signoff-9, top-route-11 |
| Idle standard-cell power at most 15% of full load | 2.3% of the workload's lower bound (RTL activity, routed top) | top-signoff-5 |
| Mutants 26 of 30 and 14 of 20; coverage 90% | top draw 28 of 30 and 19 of 20; partition draw 25 of 30 and 18 of 20, the five survivors reaching no port (mutant-tests-3); 100% of lines and branches | bench-7, mutant-tests-3 |
| Completion to staging write at most 5 cycles | 1 cycle in the link stage and 4 in the engine, held by RTL assertions in every bench run | bench-4 |

The block has six engines, not eight: the placed partition holds 56,053
instances, so six engines and the top come nearer the planned 228,000 than eight
(engine-synth-1). The die is 899.1 x 374.1 um (2.40:1): the plan's four-column outline is kept
with six engines (top-place-2), and the spine is 160 um tall, the plan's first
lever for its horizontal tracks (top-route-4).

What is open, with its figure, stands in `signoff/pending` and in the design
review's open rows (35, 36, 40, 41, 47, 48, 50 to 52, 56, 57, A1 to A3).
Since top-signoff-9:

- The partition was rebuilt with M5 and M6 straps at 2.7 um, a clock path
  transition limit of 72 ps in both modes' constraints, and a clock net slew
  pass in the tree stage (engine-route-3). Its ECO routes every net again
  from its global route, since the router stopped on kept wires at pins
  without an access point (DRT-1231, design review row 58, closed), and ends
  with a threshold swap on the extracted layout (engine-eco-5). The same
  flow laid it out again on the current RTL (engine-route-4, engine-eco-6).
- The top's core clock runs through a trunk, arms and taps of our own, each
  tap and arm on the same length of wire, balanced at the registers (design
  review row A1). At the tree stage on the current RTL the top's core
  registers span 1,069.3 to 1,132.1 ps at WC against the partitions'
  1,055.4 to 1,084.2 ps (top-route-10).
- The top's global route finishes with 0 to 3 overflows once the tree's
  non-default rules are taken off (GRT-0183 before, top-route-8 to
  top-route-10).
- The current RTL's top was routed in detail once (top-route-11), with
  global routing weighing each layer's resistance on the critical nets
  (setup at WC at global route -162.4 ps against -242.7 ps with the stock
  layer assignment). Before any ECO the sign-off command reads setup
  -132.8 ps and hold -118.3 ps at func SS, port skew 125.1 ps, and one
  short in LVS, on a net that global routing sent over engine 0; its 31 top
  chains held 486 and 487 flops, and its clock tree pins read up to
  255.4 ps (own scripts). DRC and the routing check were not run on it.
- top-route-12 routes with no global route overflow and setup at WC of
  -108.0 ps at global route (a probe); its detailed route leaves two markers,
  one an M2 short in the descriptor queue, and its clock tree pins read up to
  89.1 ps at SS (7 pins over) and 72.6 ps at TT (own script). Its 179 chains
  pass every chain check and shift clean. Before any ECO the sign-off command
  reads setup -109.4 ps and hold -134.0 ps at func SS, and shift hold
  -298.1 ps at SS behind the management registers, which span 220 ps at the
  tree stage (38.5 ps on top-route-11), a cause not yet read.
- The next runs: top-route-12's ECO (routing every net again, and holding
  the clock tree pins to 72 ps on the routed parasitics), then sign-off in
  both workloads.

The partition's ECO (`make -f flow/Makefile eco`) repairs clock slew and hold
on the routed database with the existing cells locked, and routes clean. The
top's (`make copy_top-eco`, in two stages: `copy_top-eco-grt` saves the
repaired database after its global route, `copy_top-eco-route` routes it in
detail and writes the final report and GDS) balances the management tree
against the core tree in shift mode, copies the leaf buffers of far register
clock pins, and repairs slew and hold; its layout is the top's hand-off
(top-eco-2), and its detailed route ends clean. Since top-eco-1 the stage
also times the scan ports with the shift mode's budgets and puts buffers of
its own in front of the hold endpoints that the repair leaves (top-eco-2:
hold at BC -4.3 ps in the flow's view at global route, against -22.6 ps). The
tree stage now gives the scan ports the same budgets at its second reading of
the constraints; no tree stage has run with it yet. The committed constraints
also count a phase's scan budgets from the earlier of its engines' mux
inputs, which came after top-eco-2 (top-signoff-9).

## Building and testing

The test command is `bash .ci/run` (it runs `make ci`): the bench, coverage and
mutants under the sign-off command, the partition through global placement with
the floorplan and constraint checks, and the early sign-off of both levels. On a
fresh clone it passed all eleven steps in about 24 minutes while the
partition's ECO shared the machine (coverage and mutants 19 minutes, beside
the benches).

| Command | What it does |
|---|---|
| `make ci` | landing checks, as above |
| `make bench` | the twelve bench runs on RTL |
| `make link-probe` | the link stall run with a probe on the engines' link pins (outside CI) |
| `make model` | the two Murphi models of the read-tag and staging-ring protocol (needs the rumur package; outside CI) |
| `make engine-place`, `make engine-cts`, ... | partition flow stages (`synth floorplan place cts route final views`) |
| `make copy_top-place`, ... | top flow stages (`synth floorplan place cts grt route final eco`) |
| `make scan-chains`, `make scan-shift`, `make reset-four-state` | chain and phase-group maps, scan shift simulation through every chain, four-state reset simulation |
| `make flat-timing`, `make hierarchy-skew`, `make clock-slew`, `make idle-power` | the project's own checks on the routed levels |
| `make views`, `make reports` | both levels' hand-off views, and timing, power and drop reports, from the final databases |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command |

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(with its built-in slang front end), Verilator, Icarus Verilog, KLayout, and
rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation model of the staging macro |
| `tb/` | top-level bench, fabric model and reference model |
| `model/` | Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration and Tcl hooks for both levels |
| `scripts/` | the project's own checks and the CI driver |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records and layout pictures |
