# The staggered-shift workload: the same design and layout as copy_top.toml, with power and drop taken from the shift
# run in shift mode.
include = ["signoff/copy_top.toml"]
name = "copy_top-shift"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
# Each partition draws its own shift workload's power, 26.25 mW in engine-eco-6's shift run. The top's configuration
# points the command at the partition's functional run. The staging SRAMs lie inside the partitions.
macro_mw.copy_engine = 26.25
