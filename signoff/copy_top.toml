include = ["signoff/copy_top.limits.toml", "flow/copy_top/power_sources.toml"]
design = "designs/copy_top.json"
patience = 4

# The partition views; CI points this at the early views of the placed partition
[vars]
engine_views = "build/copy_engine/views"
# The top's layout: its ECO's (eco), the hand-off, or the route stage's final database before the ECO (base).
top_layout = "eco"

# The top's hand-off is its ECO's layout (make copy_top-eco), synthesized in the base flow.
[files]
synth = "build/copy_top/results/asap7/copy_top/base/1_2_yosys.v"
odb = "build/copy_top/results/asap7/copy_top/$top_layout/6_final.odb"
gds = "build/copy_top/results/asap7/copy_top/$top_layout/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "copy_engine"
# The partition's functional run, under make signoff's own folder for it. Left to find the run itself, the command
# took the partition's shift run, 26.25 mW, for each copy in the functional workload (top-route-11's sign-off).
report = "build/signoff/copy_engine/report.json"
lef = "$engine_views/copy_engine.lef"
gds = "build/copy_engine/results/asap7/copy_engine/eco/6_final.gds"
lib = { slow = "$engine_views/copy_engine_slow.lib", typical = "$engine_views/copy_engine_typical.lib", fast = "$engine_views/copy_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/copy_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/copy_top.shift.sdc"]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "source_realigner"
text = ["if (start_queued) begin"]
reason = "a start beat taken while a descriptor runs is loaded into the rotations when that descriptor ends, and one taken between descriptors in its own cycle, so the realigner is never between descriptors with a start queued and the rotations unloaded"

[[coverage.exclude]]
module = "source_realigner"
text = ["if (final_step && !last_consumed_finish) begin"]
reason = "a descriptor's reads end with its last source byte, so the step that completes its last sector always consumes the drain's finish beat; the branch only guards against a drain stream longer than its descriptor"

# CLOCK DOMAIN CROSSINGS
# core_clk and mgmt_clk are asynchronous; they meet only in the two asynchronous FIFOs, the single-bit control
# synchronizers and the reset synchronizers (Copy engine block specification, Top and Resets).
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_reset_sync.stage_1"]
reason = "core_rst_n is asynchronous and is sampled as a level by a plain two-flop synchronizer on core_clk, so both its assertion and its release take two to three core_clk edges, and core_clk must run during the reset (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_reset_control.u_mgmt_reset_sync.stage_1"]
reason = "mgmt_rst_n is asynchronous and is sampled as a level by a plain two-flop synchronizer on mgmt_clk, so both its assertion and its release take two to three mgmt_clk edges, and mgmt_clk must run during the reset (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine_*.busy", "u_register_port.engine_enable", "u_reset_control.core_announce", "u_reset_control.core_queue_clear", "u_reset_control.mgmt_queue_clear"]
reason = "level signals, one synchronizer a bit: engine busy flags to the register port, the CONTROL enable mask to the core, and each domain's reset and queue clear into the other (specification, Dispatch and Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_dispatch.u_queue.write_gray", "u_descriptor_dispatch.u_queue.write_binary[2]", "u_descriptor_dispatch.u_queue.read_gray", "u_descriptor_dispatch.u_queue.read_binary[2]"]
gated_by = ["u_reset_control.core_queue_clear", "u_reset_control.mgmt_queue_clear"]
reason = "the descriptor FIFO's Gray pointers; synthesis merged each pointer's top Gray bit with the equal top bit of its binary count; each domain's queue clear empties its side's pointer synchronizers whole (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_completion_status.u_queue.write_gray", "u_completion_status.u_queue.write_binary[3]", "u_completion_status.u_queue.read_gray", "u_completion_status.u_queue.read_binary[3]"]
gated_by = ["u_reset_control.core_queue_clear", "u_reset_control.mgmt_queue_clear"]
reason = "the status FIFO's Gray pointers; synthesis merged each pointer's top Gray bit with the equal top bit of its binary count; each domain's queue clear empties its side's pointer synchronizers whole (specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_descriptor_dispatch.u_queue.entry[*].word"]
to = ["u_descriptor_dispatch.desc_data"]
reason = "descriptor FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_completion_status.u_queue.entry[*].word"]
to = ["u_register_port.reg_rdata", "u_register_port.u_status_detail.data_out"]
reason = "status FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine_*.scan_in"]
reason = "scan_in is read only in shift mode; in the functional mode scan_en holds every scan flop on its functional input"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port decodes word addresses: reg_addr is a byte address whose bits 1 and 0 are ignored (Copy engine block interface, Top ports)"

# SCAN
# The flow swaps every flop for its scan twin (all but the shift clock divider's, at the top) and stitches the chains by
# placement. The RTL has the scan ports, with its outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"
