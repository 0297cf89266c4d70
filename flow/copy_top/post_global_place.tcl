source $::env(COPY_TOP_FLOW)/band_blockages.tcl
::top_bands::close
::top_bands::clear "global placement"
source $::env(COPY_TOP_FLOW)/release_regions.tcl
source $::env(COPY_TOP_FLOW)/control_pins.tcl
::top_pins::move_to_channel
::top_pins::centre_reset_synchronizer
source $::env(COPY_TOP_FLOW)/unit_clusters.tcl
source $::env(COPY_TOP_FLOW)/port_buffers.tcl
source $::env(COPY_TOP_FLOW)/clock_cells.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
