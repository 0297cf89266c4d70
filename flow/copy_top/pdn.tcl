source $::env(COPY_TOP_FLOW)/bumps.tcl

# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# SPINE, END COLUMNS AND CHANNELS
# Rails, M5 straps and a sparse M6, since the spine's horizontal tracks carry the links.
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {0.513}

# STRAPS OVER THE WHOLE DIE
# M7 joins the M6 of the spine and of every partition to M8. M8 and M9 carry power only, in pairs of VDD and VSS 3 um
# apart on a 6 um pitch at the layers' widest (2.0 um; the kit's spacing for wires over 1 um wide is 1 um), so that each
# bump's landing covers three or four straps of its own net on both layers. With each partition at its functional run's
# 76.5 mW the drop reads with the drop solver of the sign-off command's own script on the floorplan (the partitions'
# currents alone, feeding whole strap segments), VDD:
#   M8 and M9 1.6 um on a 10 um pitch, M7 at 3.6 um over the partitions (top-route-6's grid)    4.61%
#   M8 and M9 2.0 um on a 6 um pitch                                                              2.71%
#     and M7 at 2.4 um over the partitions                                                        2.31%
#     and M7 at 1.8 um over the partitions (taken)                                                1.83%
#     and M7 at 1.44 um over the partitions, 1.8 um elsewhere                                     1.76% (VSS 1.86%)
# Most of what is left is the current's horizontal path on M8 and on the partitions' M6 pins.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
lassign [lindex [bump_sites] 0] bump_x bump_y
set strap_pitch 6.0
set strap_width 2.0
set m9_offset [expr { fmod($bump_x - 7.5 - $core_x + 10 * $strap_pitch, $strap_pitch) }]
set m8_offset [expr { fmod($bump_y - 7.5 - $core_y + 10 * $strap_pitch, $strap_pitch) }]

add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.96} -pitch {10.8} -offset {2.7}
add_pdn_stripe -grid {top} -layer {M8} -width $strap_width -spacing [expr { $strap_pitch / 2 - $strap_width }] \
  -pitch $strap_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid {top} -layer {M9} -width $strap_width -spacing [expr { $strap_pitch / 2 - $strap_width }] \
  -pitch $strap_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# V6 and V8 arrays at the default cut pitch break the via spacing rules.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# PARTITIONS
# Each partition's M6 straps are its supply pins, joined by the M7 straps that cross it. The grid's halo, within which
# the top's own straps stop, is half the rows' halo: at the rows' 1.08 um the spine's M5 straps stopped one rail short
# of the row beside each partition, whose VDD rail then fed from the channels alone and dropped by 57.4% under
# sign-off (top-signoff-2).
#
# Over each partition the M7 straps stand at 1.8 um in place of 10.8 um and join M8 directly: dense M7 takes the
# current across to the partition's M6 pins at short steps (see the table above). Between each pair of straps about
# three M7 tracks stay free for the top's nets that cross a partition; M7 carried 1.4% of its capacity in global
# routing (top-route-5). The drop solver puts each partition's whole current on its supply pins. With each partition
# at 26.5 mW, its shift run's power, M7 at 10.8 um read 1.944% on VDD and 2.187% on VSS (top-signoff-3); at its
# functional 76.5 mW, M7 at 3.6 um and M8 and M9 at 1.6 um on 10 um read 4.66% and 4.19% (top-signoff-4).
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {copy_engine} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid {partitions} -layer {M7} -width {0.544} -spacing {0.356} -pitch {1.8} -offset {0.9}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {partitions} -layers {M7 M8}
