include = "signoff/copy_engine.limits.toml"
design = "designs/copy_engine.json"
patience = 2

[files]
synth = "build/copy_engine/results/asap7/copy_engine/base/1_2_yosys.v"
odb = "build/copy_engine/results/asap7/copy_engine/eco/6_final.odb"
gds = "build/copy_engine/results/asap7/copy_engine/eco/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/copy_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/copy_engine.shift.sdc"]

# Partition port budgets: the top's link stage and spine take 55% of the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
# The flow swaps every flop for its scan twin (all but the shift clock divider's, at the top) and stitches the chains by
# placement. The RTL has the scan ports, with its outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

# PORTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the partition's interface, but nothing inside reads it: the clock gates take their test enable from scan_en, and the top holds the root gate open in test mode"
