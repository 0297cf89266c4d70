# SETUP REPAIR AT PLACEMENT
# The resize step repairs slew, capacitance and fanout only. Setup is repaired here on the placement parasitics, after
# that step's buffering, and the detail placement that follows legalizes what it adds. The share of failing endpoints
# worked on is COPY_TOP_PLACE_TNS_PERCENT.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -repair_tns $::env(COPY_TOP_PLACE_TNS_PERCENT) -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# The resize step's buffers over the partitions and in the bands go to the nearest edge with sites.
source $::env(COPY_TOP_FLOW)/band_blockages.tcl
::top_bands::clear "resize"
