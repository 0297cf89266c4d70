# The staggered-shift workload: the same design and layout as copy_engine.toml, with power and drop taken from the
# bench's shift run in shift mode and the staging SRAMs idle.
include = ["signoff/copy_engine.toml"]
name = "copy_engine-shift"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.2
