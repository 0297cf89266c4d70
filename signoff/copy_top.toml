include = ["signoff/copy_top.limits.toml", "flow/copy_top/power_sources.toml"]
design = "designs/copy_top.json"
patience = 4

# The partition views; CI points this at the early views of the placed partition
[vars]
engine_views = "build/copy_engine/views"

[files]
synth = "build/copy_top/results/asap7/copy_top/base/1_2_yosys.v"
odb = "build/copy_top/results/asap7/copy_top/base/6_final.odb"
gds = "build/copy_top/results/asap7/copy_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "copy_engine"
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
