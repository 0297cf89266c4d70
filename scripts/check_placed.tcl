# INPUTS
foreach name {CHECK_DATABASE CHECK_MODE LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL cannot run: $name is not set"
    exit 1
  }
}
set constraints constraints/copy_engine.$::env(CHECK_MODE).sdc
foreach file [list $::env(CHECK_DATABASE) $constraints] {
  if {![file readable $file]} {
    puts "FAIL cannot run: $file is not readable"
    exit 1
  }
}
source scripts/corner_libraries.tcl
read_corner_libraries slow
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
source scripts/verdict.tcl

# CONSTRAINTS THAT MATCH NOTHING
# While the constraints are read, every pattern of an object query must match, so that a renamed port, pin or cell
# stops the read instead of leaving its constraint out.
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$finder {}
  proc ::$finder {args} [string map [list FINDER $finder] {
    set found [::sta::FINDER {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
      return $found
    }
    foreach pattern [lindex $args end] {
      if {![llength [::sta::FINDER -quiet {*}[lrange $args 0 end-1] $pattern]]} {
        error "FINDER $pattern matches nothing"
      }
    }
    return $found
  }]
}
set read_ok [expr {![catch {read_sdc $constraints} message]}]
verdict $read_ok "constraints match" [expr {$read_ok ? "every object query in $constraints matches" : $message}]
if {!$read_ok} {
  puts "PLACED CHECK FAILED ($failures)"
  exit 1
}

# UNCONSTRAINED ENDPOINTS
# In shift mode scan enable deselects every scan flop's data input, whose setup and hold checks hold only while it is
# low, so those pins alone may stay unconstrained there.
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement
sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set unconstrained {}
set deselected 0
set listing 0
foreach line [split $report "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Warning} $line]} {
    set listing 0
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    set cell [get_cells -quiet [file dirname $endpoint]]
    if {$::env(CHECK_MODE) eq "shift" && [file tail $endpoint] eq "D" && $cell ne "" &&
        [string match SDFH* [get_property $cell ref_name]]} {
      incr deselected
    } else {
      lappend unconstrained $endpoint
    }
  }
}
set other_warnings [regexp -all -line {^Warning: .*(no clock|loop)} $report]
verdict [expr {![llength $unconstrained] && !$other_warnings}] "constrained endpoints" \
  "[llength $unconstrained] unconstrained endpoints[first $unconstrained], $other_warnings warnings on unclocked registers or loops, $deselected scan data inputs deselected"


# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site 0.054
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_ys [$m4_tracks getGridY]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc overlap {one other} {
  return [expr {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]}]
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name off the manufacturing grid"
  }
  set steps [expr {([$box xMin] - [$core xMin]) / ($site * $micron)}]
  if {abs($steps - round($steps)) > 1e-6} {
    lappend illegal "$name off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin_box [$iterm getBBox]
    if {[$layer getName] eq "M4" && ([$pin_box yMin] + [$pin_box yMax]) / 2 ni $track_ys} {
      lappend illegal "$name/[[$iterm getMTerm] getName] off the M4 tracks"
    }
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach macro $macros {
    if {[overlap [$inst getBBox] [$macro getBBox]]} {
      lappend covered "[$inst getName] under [$macro getName]"
    }
  }
}
verdict [expr {[llength $macros] && ![llength $illegal] && ![llength $covered]}] "macro placement" \
  "[llength $macros] macros, [llength $illegal] faults[first $illegal 20], [llength $covered] cells under a macro[first $covered]"

# SUPPLIES
set floating {}
set mismatched {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$net getSigType] ne $kind} {
      lappend mismatched "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
verdict [expr {![llength $floating] && ![llength $mismatched]}] "supply pins connected" \
  "[llength $floating] on no net[first $floating], [llength $mismatched] on a net of the other kind[first $mismatched]"

foreach net {VDD VSS} {
  set grid_ok [expr {[$block findNet $net] ne "NULL" && ![catch {check_power_grid -net $net} message]}]
  verdict $grid_ok "$net grid" [expr {$grid_ok ? "every instance reaches the grid" : $message}]
}

puts [expr {$failures ? "PLACED CHECK FAILED ($failures)" : "PLACED CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
