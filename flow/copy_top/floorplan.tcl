# PARTITION PLACEMENT
# Even engines form the north row from west to east, upright with their ports on the south edge.
# Odd engines form the south row, mirrored about the x axis so that their ports face the spine from
# the north edge. The columns are centred, so six engines leave wider end columns than eight.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set columns [expr { [llength [get_cells u_engine_*]] / 2 }]
foreach library [[ord::get_db] getLibs] {
  if { [set site [$library findSite $::env(PLACE_SITE)]] != "NULL" } {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]

# Sites (0.054 um) and M5 tracks (0.048 um) coincide every 0.432 um. A partition placed there keeps
# its M5 pins on the top's tracks, in either orientation. The column pitch is rounded down to that
# step, so that no channel grows past its width.
set x_step 0.432

foreach inst [$block getInsts] {
  if { ![regexp {^u_engine_([0-9]+)$} [$inst getName] -> engine] } {
    continue
  }
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set pitch [expr { floor(($width + $::env(TOP_CHANNEL)) / $x_step) * $x_step }]
  set end_column [expr { ($die_width - $columns * $width - ($columns - 1) * ($pitch - $width)) / 2 }]
  set x [expr { round($end_column / $x_step) * $x_step + ($engine / 2) * $pitch }]

  if { $engine % 2 == 0 } {
    set y [expr { floor(($die_top - $::env(TOP_EDGE) - $height) / $row_height) * $row_height }]
    set orientation R0
  } else {
    set y [expr { ceil($::env(TOP_EDGE) / $row_height) * $row_height }]
    set orientation MX
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "%s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
}

