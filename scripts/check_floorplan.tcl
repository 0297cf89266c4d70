# INPUTS
foreach name {CHECK_DATABASE CHECK_CONFIG CHECK_SYNTH_STAT CHECK_SYNTH_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL cannot read $name"
    exit 1
  }
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

source scripts/verdict.tcl

proc microns {value} {
  global micron
  return [expr {$value / $micron}]
}

set settings [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??:?=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $file

# OUTLINE AND STARTING UTILIZATION
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 2.0) < 0.04}] "outline 2:1" [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $aspect]

set file [open $::env(CHECK_SYNTH_STAT)]
set synthesized_area [lindex [regexp -inline {Chip area for top module '[^']*': ([0-9.]+)} [read $file]] 1]
close $file
set start [expr {100 * $synthesized_area / ($core_width * $core_height)}]
lassign [dict get $settings PARTITION_UTILIZATION_RANGE] lowest highest
verdict [expr {$start >= 100 * $lowest && $start <= 100 * $highest}] "starting utilization 48%" \
  [format "%.1f%% (%.0f um2 of cells and macros at synthesis), allowed %.0f to %.0f%%" $start $synthesized_area [expr {100 * $lowest}] [expr {100 * $highest}]]
lassign [dict get $settings PARTITION_CORE_SIZE] fixed_width fixed_height
verdict [expr {abs($core_width - $fixed_width) < 0.001 && abs($core_height - $fixed_height) < 0.001}] "fixed core size" \
  [format "core %.3f x %.3f um, fixed at %.3f x %.3f um" $core_width $core_height $fixed_width $fixed_height]

# STAGING MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
verdict [expr {[llength $macros] == 8}] "eight staging macros" "[llength $macros] found"

set row_ok 1
set orientation_ok 1
set pair_ok 1
set row_details {}
set orientation_details {}
set pair_details {}
set index 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set row_ok 0
    lappend row_details "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > 0.3 * $micron || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    set row_ok 0
    lappend row_details "[$inst getName] is not on the north edge of the core"
  }
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $wanted} {
    set orientation_ok 0
    lappend orientation_details "[$inst getName] is [$inst getOrient], the pair wants $wanted"
  }
  if {$index % 2} {
    set partner [lindex $macros [expr {$index - 1}]]
    set channel [microns [expr {[$box xMin] - [[$partner getBBox] xMax]}]]
    set shared [expr {[[$inst findITerm {wdata_in[0]}] getNet] eq [[$partner findITerm {wdata_in[0]}] getNet]}]
    if {$channel < 5.0 || !$shared} {
      set pair_ok 0
      lappend pair_details [format "%s and %s: channel %.2f um, shared write data %d" [$partner getName] [$inst getName] $channel $shared]
    }
  }
  incr index
}
verdict $row_ok "macro row on the north edge" [expr {$row_ok ? "all fixed, flush with the core top" : [join $row_details {; }]}]
verdict $orientation_ok "macro orientation" [expr {$orientation_ok ? "MY and R0 alternate from west to east" : [join $orientation_details {; }]}]
verdict $pair_ok "facing pairs" [expr {$pair_ok ? "each pair shares write data across a channel of 5 um or more" : [join $pair_details {; }]}]

# KEEP-OUTS AND TAPS
set halo [expr {[lindex [dict get $settings MACRO_PLACE_HALO] 0] * $micron}]
set intruders {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    continue
  }
  lappend cells $inst
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {![llength $intruders]}] "macro keep-outs" [format "%d cells within %.2f um of a macro%s" [llength $intruders] [microns $halo] [expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]]

set reach [expr {30 * $micron}]
set far {}
foreach inst $cells {
  set box [$inst getBBox]
  set nearest ""
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      set distance [expr {abs($x - [$box xMin])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    lappend far [$inst getName]
  }
}
verdict [expr {![llength $far]}] "taps within 30 um" "[llength $far] of [llength $cells] cells without a tap in reach in their row"

# PINS
set die [$block getDieArea]
set groups {
  read {rd_*}
  descriptor {desc_*}
  header {hdr_*}
  status {sts_*}
  test {test_mode scan_en scan_in* scan_out*}
  write {wr_*}
}
set off_edge {}
set high_layers {}
set spans [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  if {$bpin eq "" || [$box yMin] != [$die yMin]} {
    lappend off_edge $name
  }
  foreach shape [$bpin getBoxes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 6} {
      lappend high_layers $name
    }
  }
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend spans $group [$box xMin]
      }
    }
  }
  if {$name eq "clk"} {
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
verdict [expr {![llength $off_edge]}] "pins on the spine edge" "[llength $off_edge] signal pins off the south edge[expr {[llength $off_edge] ? ": [join [lrange $off_edge 0 4] {, }]" : ""}]"

set order_ok 1
set previous ""
set ranges {}
dict for {group patterns} $groups {
  if {![dict exists $spans $group]} {
    set order_ok 0
    lappend ranges "$group missing"
    continue
  }
  set xs [dict get $spans $group]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  if {$previous ne "" && $low <= $previous} {
    set order_ok 0
  }
  set previous $high
  lappend ranges [format "%s %.1f-%.1f" $group [microns $low] [microns $high]]
}
verdict $order_ok "pin order from west to east" [join $ranges ", "]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
verdict [expr {[info exists clock_x] && abs($clock_x - $centre) < 1.0 * $micron}] "clock pin at the centre" \
  [expr {[info exists clock_x] ? [format "%.2f um from the centre" [microns [expr {abs($clock_x - $centre)}]]] : "no clk pin"}]

# ROUTING LAYERS
set wires_high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > 6} {
        lappend wires_high [$net getName]
      }
    }
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set layer_ok [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M6" && ![llength $high_layers] && ![llength [lsort -unique $wires_high]] && $supply_layers eq "M6"}]
verdict $layer_ok "routing on M1 to M6" "top routing layer [dict get $settings MAX_ROUTING_LAYER], [llength $high_layers] pins and [llength [lsort -unique $wires_high]] supply nets above M6, supply pins on [join $supply_layers {, }]"

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
verdict [expr {$floating == 0}] "supply pins connected" "$floating supply pins on no net"

# SCAN
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads_through_buffers $next]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set plain {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    if {[string match SDFH* [$master getName]]} {
      incr flops
    } elseif {![string match ICG* [$master getName]]} {
      lappend plain [$inst getName]
    }
  }
}
verdict [expr {![llength $plain] && $flops > 0}] "scan flops" "$flops SDFH, [llength $plain] flops without scan[expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}]"

set enable_pins 0
foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
  if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "SE"} {
    incr enable_pins
  }
}
verdict [expr {$enable_pins == $flops}] "scan enable" "$enable_pins of $flops scan enable pins reach the scan_en port"

set file [open $::env(CHECK_SYNTH_NETLIST)]
set synthesized_gates [regexp -all -inline {\m(ICGx\w+)\s+\S+\s*\(} [read $file]]
close $file
set synthesized_gates [lsort [lmap {match cell} $synthesized_gates {set cell}]]
set placed_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend placed_gates [[$inst getMaster] getName]
  }
}
set placed_gates [lsort $placed_gates]
verdict [expr {$placed_gates eq $synthesized_gates && [llength $placed_gates]}] "clock gates as instantiated" \
  "[llength $synthesized_gates] at synthesis, [llength $placed_gates] placed, cells [lsort -unique $placed_gates]"

proc next_in_chain {net} {
  set hits {}
  foreach load [loads_through_buffers $net] {
    if {[string match *dbBTerm* $load]} {
      lappend hits [list port $load]
    } elseif {[[$load getMTerm] getName] eq "SI"} {
      lappend hits [list flop $load]
    }
  }
  return $hits
}

set lengths {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {$length <= $flops} {
    set hits [next_in_chain $net]
    lassign [lindex $hits 0] kind object
    if {[llength $hits] != 1 || ($kind eq "port" && ![string match scan_out* [$object getName]])} {
      lappend broken "[$bterm getName] after $length flops"
      break
    }
    if {$kind eq "port"} {
      break
    }
    incr length
    set net [[[$object getInst] findITerm QN] getNet]
  }
  lappend lengths $length
}
if {[llength $lengths] && ![llength $broken]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set chain_ok [expr {$longest <= 450 && $longest <= 1.1 * $shortest && [tcl::mathop::+ {*}$lengths] == $flops}]
  verdict $chain_ok "scan chains" "[llength $lengths] chains of $shortest to $longest flops, [tcl::mathop::+ {*}$lengths] of $flops flops"
} else {
  verdict 0 "scan chains" "broken: [join $broken {, }]"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
