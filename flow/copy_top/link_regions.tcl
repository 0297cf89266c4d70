# END COLUMN REGIONS
# The read-link stages are held in the west end column beside the read pins. The write-link and header stages and the
# header arbiter are held beside the write and header pins in the east end column, which is widened into the east end
# of the spine as far as their cells need at the placement density.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# The rows stop 1.08 um short of the partitions (the floorplan's row halo).
set halo [expr { int(1.08 * $micron) }]

proc members { patterns } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc area_of { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

# Partition edges and the spine between the rows
set west_edge [$core xMax]
set east_edge [$core xMin]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set west_edge [expr { min($west_edge, [$box xMin]) }]
  set east_edge [expr { max($east_edge, [$box xMax]) }]
  if { [$box yMin] < ([$core yMin] + [$core yMax]) / 2 } {
    set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
  } else {
    set spine_top [expr { min($spine_top, [$box yMin]) }]
  }
}

# West column
# Only the read stages of the engines in the west partition column stand there. From the west column a stage's output
# crossed the die to engines 2 to 5 in about 600 ps of buffered wire (top-cts-1); left to placement, the stages went
# next to their partitions and the input from the read pins missed by 367 ps instead (top-cts-2). Each of the other
# engines' stages gets a region of its own in its half of the spine, 38% of the way from the west edge to its
# partition's read pins: a path that crosses the die then has about 480 ps of input budget before the stage and about
# 700 ps of its own cycle after it.
set insts {}
set far {}
foreach inst [members {*.u_link_stage/u_read/*}] {
  if { ![regexp {engine_link\\?\[(\d+)\\?\]} [$inst getName] -> engine] } {
    error "link regions: no engine index in [$inst getName]"
  }
  if { $engine / 2 == 0 } {
    lappend insts $inst
  } else {
    dict lappend far $engine $inst
  }
}
set spine_middle [expr { ($spine_bottom + $spine_top) / 2 }]
set region_width [expr { 30 * $micron }]
dict for {engine stage} $far {
  set partition [$block findInst u_engine_$engine]
  set xs {}
  foreach iterm [$partition getITerms] {
    if { [string match rd_* [[$iterm getMTerm] getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
    }
  }
  if { ![llength $xs] } {
    error "link regions: no read pins on u_engine_$engine"
  }
  set pins_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set centre [expr { int([$core xMin] + 0.38 * ($pins_x - [$core xMin])) }]
  if { [[$partition getBBox] yMin] > $spine_middle } {
    set low $spine_middle
    set high [expr { $spine_top - $halo }]
  } else {
    set low [expr { $spine_bottom + $halo }]
    set high $spine_middle
  }
  set region [odb::dbRegion_create $block read_stage_$engine]
  odb::dbBox_create $region [expr { $centre - $region_width / 2 }] $low [expr { $centre + $region_width / 2 }] $high
  set group [odb::dbGroup_create $region read_stage_$engine]
  foreach inst $stage {
    $group addInst $inst
  }
  puts [format "Read stage of engine %d: %d cells at x = %.1f um" $engine [llength $stage] [expr { double($centre) / $micron }]]
}

set region [odb::dbRegion_create $block west_column]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr { $west_edge - $halo }] [$core yMax]
set group [odb::dbGroup_create $region west_column]
foreach inst $insts {
  $group addInst $inst
}
puts "West column: [llength $insts] cells"

# East column and the east end of the spine
set insts [members {*.u_link_stage/u_write/* *.u_link_stage/u_header/* u_header_arbiter/*}]
set column_left [expr { $east_edge + $halo }]
set column_area [expr { double([$core xMax] - $column_left) * ([$core yMax] - [$core yMin]) }]
# A fifth more room than the cells take at the placement density, for the repair buffers to come.
set needed [expr { 1.2 * [area_of $insts] / $::env(PLACE_DENSITY) }]
set spine_width [expr { max(0, int(($needed - $column_area) / ($spine_top - $spine_bottom - 2 * $halo))) }]
set region [odb::dbRegion_create $block east_column]
odb::dbBox_create $region $column_left [$core yMin] [$core xMax] [$core yMax]
if { $spine_width > 0 } {
  odb::dbBox_create $region [expr { $column_left - $spine_width }] [expr { $spine_bottom + $halo }] \
    $column_left [expr { $spine_top - $halo }]
}
set group [odb::dbGroup_create $region east_column]
foreach inst $insts {
  $group addInst $inst
}
puts [format "East column: %d cells, %.0f um2, region reaches %.1f um into the spine" \
  [llength $insts] [expr { [area_of $insts] / $micron / $micron }] [expr { double($spine_width) / $micron }]]
