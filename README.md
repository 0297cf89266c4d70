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

![Top after its tree stage, on the current RTL and flow (top-route-13; not routed yet)](runs/copy_top_route_13_tree.png)

![Top after detailed routing and its ECO, on the current RTL with the earlier flow (top-eco-3, not a hand-off)](runs/copy_top_eco_3.png)

**Status: not signed off.** The RTL is frozen (runs/rtl-freeze.rst), with
changes made since at the long links and in the status release. The write and
header link stages load their entries through gates opened from registers
alone and drive the `fab_wr_` and `fab_hdr_` pins from output registers, and
the read link stage's beat register loads every cycle without a clock gate. A
status now leaves its engine only after the ports have taken the descriptor's
last write beat and header, the PI step no longer waits for a beat beyond its
sector, and the register port keeps a reset's report through a withheld W1C.
The bench passes on it with 0.9996 beats a cycle (bench-7). The partition
is laid out on this RTL (engine-eco-6, built again unchanged in
engine-route-5 and engine-route-6). **The top's layout on this RTL is not finished**: the
committed flow's run, top-route-13, reached the stage that its record
gives, and has no detailed route, ECO or sign-off yet. So none of the RTL's
repairs at the top (the status release's top part, the register port's W1C
and `reg_rdata` reset) is in a hand-off. The earlier layouts of this RTL are
no hand-off either: top-eco-3 (built at commit 33c506c) leaves 5,589
detailed-route markers, 1,693 of them shorts, over the descriptor queue,
where its hold repair put 2,684 buffers for shift-mode hold at D inputs that
shift mode does not capture (design review row 61), and top-eco-4 stopped
in its detailed route. The last finished top layout, which passes DRC, LVS
and the routing check, is top-eco-2 on top-route-7, built at commit dcae605
and signed off at commit 17ece1e (top-signoff-9); it holds the RTL before
commit 8897234's four repairs, with the partition of that RTL, and the
committed flow no longer builds it.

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

The top is routed to GDS on a 160 um spine, on a grid sized for the
partitions' functional current. The top's figures below and in the table
are of top-eco-3, the last top layout of this RTL that was signed off, in
part; the committed flow no longer builds it. On top-eco-3's layout the sign-off command
passes 17 of its functional checks (equivalence, gate-level runs,
crossings, placement, grid, macros, constraints, exceptions among them), and
misses setup by 563.5 ps at SS in the descriptor queue, hold by 20.4 ps at
func FF and by 160.2 ps in shift mode at SS, port skew by 8.3 ps at SS, the
slew limit at 70 pins at SS, and the drop on VSS by 0.06 points (1.86%);
its DRC fails 13 rules with 733 markers and its routing check 1,619 shorts,
all in the descriptor queue's box but one marker, and LVS did not finish,
stopped twice for memory (top-signoff-10). Every clock tree pin is within the constraints' 72 ps, and
the whole block's 179 chains pass every chain check and shift clean. The
open items and their figures are in `signoff/pending`.

## Targets and results

Every figure names the run record under `runs/` that made it. The SRAM macro
has a typical-only view, so every figure through it is an estimate.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 888.8 ps, setup at SS with 5% OCV and 27 ps uncertainty | partition +13.4 ps routed, after the ECO's threshold swap (sign-off command); top -563.5 ps at SS in the descriptor queue, under the maximum delay between the clocks, and -80.5 ps at TT (sign-off command); flat -563.5 ps, -119.5 ps at the partitions' boundary; before the ECO the top's worst was engine 0's write data into its east write stage, -109.4 ps | engine-route-4, top-signoff-10, top-route-12 |
| Hold at SS and FF, both modes | partition +17.5 ps (SS) and +1.9 ps (FF), both modes (sign-off command, engine-route-4); top func SS pass, -1.4 ps (func TT), -20.4 ps (func FF, `reg_wdata`), -160.2 ps (shift SS, at D inputs that shift does not capture) and -116.2 ps (shift FF) (sign-off command); flat +14.6 ps (func SS), -11.6 ps (func FF), -192.3 ps (shift SS), -124.0 ps (shift FF) | engine-route-4, top-signoff-10 |
| One 32-byte beat a cycle per engine, at least 0.98 | 0.9996 (workload, current RTL) | bench-7 |
| Skew 80 ps in a partition, 100 ps across the hierarchy | partition 38.4 ps SS, 39.8 ps FF (routed, own script); hierarchy on the core clock 130.0 ps SS and 82.0 ps FF, the management clock's registers 265.1 ps SS, shift_clk_0 429.9 ps shift SS (own script) | engine-route-4, top-signoff-10 |
| Clock slew 60 ps at clock pins | partition 41.3 ps at TT (sign-off command, register clock pins), and at every clock tree pin 54.2 ps at SS against the constraints' 72 ps (own script); top 35.6 ps at TT at its clock pins (sign-off command), and at every clock tree pin 58.5 ps at SS, 52.8 ps at TT, 52.1 ps at FF in both modes against 72 ps (own script) | engine-route-4, top-signoff-10 |
| SLVT at most 25% of cells | partition 22.5% (routed, after the threshold swap), top about 10% after placement | engine-route-4, top-place-1 |
| Partition 2:1 at 48% starting utilization | 203.9 x 101.0 um core, 47.8% at the start | engine-route-4 |
| Chains at most 450 flops, within 10% | 179 chains of 430 to 435 flops across both levels (1.2%); the partition's 24 of 434 to 435 on its hand-off | top-signoff-10, engine-route-4 |
| Scan shift through every chain | the whole block's 179 chains clean on both final netlists, 870 shifts, 78,298 bits; the partition's 24 on its hand-off | top-signoff-10, engine-route-4 |
| No control output unknown after reset (four-state) | none in 3,460 samples over four resets, current RTL | engine-route-4 |
| Static IR drop at 1.25 times power | partition 0.449% VDD, 0.299% VSS against 0.6% (sign-off command); top 1.52% VDD and 1.86% VSS at u_engine_2, with each partition at its functional 75.99 mW, against 1.8% (sign-off command); shift workload 0.53% VDD and 0.64% VSS at u_engine_3 (pass, sign-off command) | engine-route-4, top-signoff-10 |
| Idle standard-cell power at most 15% of full load | 2.3% of the workload's lower bound (RTL activity, routed top) | top-signoff-5 |
| Mutants 26 of 30 and 14 of 20; coverage 90% | top draw 28 of 30 and 19 of 20; partition draw 25 of 30 and 18 of 20, the five survivors reaching no port (mutant-tests-3); 100% of lines and branches | bench-7, mutant-tests-3 |
| Completion to staging write at most 5 cycles | 1 cycle in the link stage and 4 in the engine, held by RTL assertions in every bench run | bench-4 |

The block has six engines, not eight: the placed partition holds 56,053
instances, so six engines and the top come nearer the planned 228,000 than eight
(engine-synth-1). The die is 899.1 x 374.1 um (2.40:1): the plan's four-column outline is kept
with six engines (top-place-2), and the spine is 160 um tall, the plan's first
lever for its horizontal tracks (top-route-4).

What is open, with its figure, stands in `signoff/pending` and in the design
review's open rows (35, 36, 40, 41, 47, 48, 50 to 52, 56, 57, 60, 61, A1
to A3).
## How the layout is built

- The partition's grid has M5 and M6 straps at 2.7 um, both modes'
  constraints hold clock paths to a 72 ps transition, and its tree stage
  runs a clock net slew pass (engine-route-3). Its ECO (`make -f
  flow/Makefile eco`) repairs clock slew and hold on the routed database
  with the existing cells locked, routes every net again from its global
  route, since the router stops on kept wires at pins without an access
  point (DRT-1231, design review row 58), and ends with a threshold swap on
  the extracted layout (engine-eco-5, engine-eco-6).
- The top's core clock runs through a trunk, arms and taps of our own, each
  tap and arm on the same length of wire, balanced at the registers (design
  review row A1). The tree stage's clock net pass takes a halfway buffer out
  again when its load's slew stays within 10% without it (top-route-13: the
  management registers span 97.3 ps at WC at the tree stage).
- Each top chain takes each clock tree's flops of its strip in a loop of
  their own, so the chains cross between the management and core trees 8
  times in all (top-route-13).
- The shift constraints make the paths to scan flops' D pins (but the
  reset synchronizers' first stages) and to the partitions' functional
  inputs false, since `scan_en` at 1 holds every scan flop on SI (NO
  CAPTURE AT D; the proof is the chain check's SE result and `make
  shift-capture`), and the top's tree stage and ECO drop the same paths
  before their repairs.
- The top's global route takes the tree's non-default rules off its nets
  (GRT-0183 with them, top-route-8 to top-route-10) and weighs each layer's
  resistance on the critical nets (setup at WC at global route -162.4 ps
  against -242.7 ps with the stock assignment, top-route-11).
- The top's ECO (`make copy_top-eco`, in two stages: `copy_top-eco-grt`
  saves the repaired database after its global route, `copy_top-eco-route`
  routes it in detail and writes the final report and GDS) balances the
  management tree against the core tree in shift mode, copies the leaf
  buffers of far register clock pins, holds the clock tree pins to 60 ps,
  repairs slew and hold with the scan ports timed with the shift mode's
  budgets, puts buffers of its own in front of the hold endpoints that the
  repair leaves, and times setup again on the global route's estimate of
  every net before the detailed route. Its detailed route ended clean on
  top-eco-2 and left 5,589 markers on top-eco-3 (above).

## Building and testing

The test command is `bash .ci/run` (it runs `make ci`): the bench, coverage and
mutants under the sign-off command, the partition through global placement with
the floorplan and constraint checks, and the early sign-off of both levels. On a
fresh clone it passed all eleven steps in 22 minutes 24 seconds while the
partition's detailed route shared the machine (coverage and mutants 18
minutes, beside the benches).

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
| `make shift-capture` | traces the partition's functional inputs on its hand-off netlist to scan flops' D pins and clock gate enables, the proof of the shift constraints' exception on them |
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
