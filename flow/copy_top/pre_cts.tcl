# The clock nets are estimated on M5, where the tree is routed, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SHIFT CLOCKS
# The tree builder crashes on the shift clock nets (a segmentation fault while it clones clock gaters), which repair
# has already buffered from the divider to the muxes. They are hidden from it: the shift clocks are deleted here and
# come back when the clock tree hook reads the constraints again.
delete_generated_clock [get_clocks shift_clk_*]

# BANDS BESIDE THE PARTITIONS
# The tree's buffers and the repair's leave the bands and the partitions before each legalization.
source $::env(COPY_TOP_FLOW)/band_blockages.tcl
::top_bands::wrap_legalization
