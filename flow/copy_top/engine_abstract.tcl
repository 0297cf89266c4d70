# EARLY PARTITION VIEWS
# The partition's abstract and one corner's timing model, from its floorplan or placement, in a
# session of their own. The model comes from the partition's SDC without the clock port's driver,
# whose delay write_timing_model would add to every arc.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ENGINE_ODB)

# The partition's SDC leaves the clock port's driver out when asked to.
set ::partition_views 1
read_sdc $::env(ENGINE_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
# Wire parasitics once the cells are placed (stage 3 on).
if { [regexp {^[3-6]_} [file tail $::env(ENGINE_ODB)]] } {
  estimate_parasitics -placement
}
# Once the tree is built its latency goes into the model.
if { [regexp {^[4-6]_} [file tail $::env(ENGINE_ODB)]] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name copy_engine_$::env(VIEW_CORNER) $::env(VIEWS_DIR)/copy_engine_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/copy_engine.lef
