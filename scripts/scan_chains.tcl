# INPUTS
foreach name {CHAINS_DATABASE CHAINS_MAP CHAINS_COMMAND} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL cannot run: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHAINS_DATABASE)]} {
  puts "FAIL cannot run: $::env(CHAINS_DATABASE) is not readable"
  exit 1
}
set partition_map [expr {[info exists ::env(CHAINS_PARTITION_MAP)] ? $::env(CHAINS_PARTITION_MAP) : ""}]
if {$partition_map ne "" && ![file readable $partition_map]} {
  puts "FAIL cannot run: $partition_map is not readable"
  exit 1
}
set off_chain [expr {[info exists ::env(CHAINS_OFF_CHAIN)] ? $::env(CHAINS_OFF_CHAIN) : {}}]
set synchronizer_first [expr {[info exists ::env(CHAINS_SYNCHRONIZER_FIRST)] ? $::env(CHAINS_SYNCHRONIZER_FIRST) : {*_sync*/stage_1*}}]

read_db $::env(CHAINS_DATABASE)
set block [ord::get_db_block]
source scripts/verdict.tcl

# CELL KINDS
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  switch -regexp -- $name {
    {^SDFH} { return scan_flop }
    {^(DFF|SDF|DHL)} { return flop }
    {^DLL} { return latch }
    {^ICG} { return clock_gate }
    {^(BUF|HB)} { return buffer }
    {^(INV|CKINV)} { return inverter }
    {^AO22} { return mux }
  }
  return logic
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# CHAIN STEPS
# The chain elements that a net reaches through buffers, inverters and lockup latches: scan inputs of flops, scan
# input pins of a partition, and scan output ports. Other loads are the flop's own function and are skipped. Each
# element comes with the inverters and latches passed on the way.
proc chain_loads {net inverters latches visited} {
  upvar $visited seen
  if {$net eq "NULL" || [info exists seen([$net getName])]} {
    return {}
  }
  set seen([$net getName]) 1
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverters $latches]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_kind $inst] {
      scan_flop {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inverters $latches]
        }
      }
      block {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $inverters $latches]
        }
      }
      buffer {
        lappend found {*}[chain_loads [pin_net $inst Y] $inverters $latches seen]
      }
      inverter {
        lappend found {*}[chain_loads [pin_net $inst Y] [expr {$inverters + 1}] $latches seen]
      }
      latch {
        if {$pin eq "D"} {
          lappend found {*}[chain_loads [pin_net $inst Q] $inverters [concat $latches [list $inst]] seen]
        }
      }
    }
  }
  return $found
}

# CLOCKS
# A clock pin is traced back through the tree's buffers and inverters, clock gates (CLK) and clock muxes (B1, the
# input that test_mode selects) to a port or to a flop of the shift clock divider. The divider's bit b makes
# shift_clk_b and its complement shift_clk_(b+2). A divider flop drives from QN, so its stored bit arrives inverted
# once more than the inverters on the way count.
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} {
    return {unconnected 0}
  }
  set key [$net getName]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set root [list "undriven net $key" 0]
  } elseif {[string match *dbBTerm* $driver]} {
    set root [list [$driver getName] 0]
  } else {
    set inst [$driver getInst]
    switch [cell_kind $inst] {
      buffer { set root [clock_root [pin_net $inst A]] }
      inverter {
        lassign [clock_root [pin_net $inst A]] source inverted
        set root [list $source [expr {!$inverted}]]
      }
      clock_gate { set root [clock_root [pin_net $inst CLK]] }
      mux { set root [clock_root [pin_net $inst B1]] }
      scan_flop -
      flop {
        if {[regexp {divider[^0-9]*(\d+)} [$inst getName] -> bit]} {
          set root [list "divider $bit" 1]
        } else {
          set root [list "flop [$inst getName]" 1]
        }
      }
      default { set root [list "[$inst getName] ([[$inst getMaster] getName])" 0] }
    }
  }
  set clock_roots($key) $root
  return $root
}

proc clock_name {root} {
  lassign $root source inverted
  if {[regexp {^divider (\d+)$} $source -> bit]} {
    return shift_clk_[expr {$bit + ($inverted ? 2 : 0)}]
  }
  return [expr {$inverted ? "$source inverted" : $source}]
}

# Phase names go into the map's columns, so they carry no spaces
proc phase_of {inst {pin CLK}} {
  return [regsub -all {\s+} [clock_name [clock_root [pin_net $inst $pin]]] _]
}

# A phase change needs a lockup latch on the launching phase, which holds the bit through that phase's high half.
proc crossing_fault {previous phase latches where} {
  if {$previous eq "" || $phase eq $previous} {
    return ""
  }
  if {![llength $latches]} {
    return "from $previous to $phase at $where without a lockup latch"
  }
  foreach latch $latches {
    if {[phase_of $latch] ne $previous} {
      return "from $previous to $phase at $where through [$latch getName] on [phase_of $latch]"
    }
  }
  return ""
}

# Scan enable pins go back through buffers to the scan_en port
proc enable_source {net} {
  if {$net eq "NULL"} {
    return unconnected
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return undriven
  }
  if {[string match *dbBTerm* $driver]} {
    return [$driver getName]
  }
  set inst [$driver getInst]
  if {[cell_kind $inst] eq "buffer"} {
    return [enable_source [pin_net $inst A]]
  }
  return "[$inst getName] ([[$inst getMaster] getName])"
}

# PARTITION CHAINS
# At the top a chain may pass through a partition, whose own map gives the chain's length, inversion and end flops.
array set partition {}
if {$partition_map ne ""} {
  set channel [open $partition_map]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+\S+\s+(\d+)\s+(yes|no)\s+(\S+)\s+(\S+)\s*$} $line -> chain length inverting first_flop last_flop]} {
      set partition($chain) [list $length [expr {$inverting eq "yes"}] $first_flop $last_flop]
    }
  }
  close $channel
  if {![array size partition]} {
    puts "FAIL cannot run: $partition_map holds no chains"
    exit 1
  }
}

# TRACE
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]
if {![llength $inputs]} {
  puts "FAIL cannot run: no scan_in ports in [$block getName]"
  exit 1
}

array set on_chain {}
set rows {}
set broken {}
set crossings {}
set enables {}
set synchronizer_ends {}
set latch_count 0
foreach entry $inputs {
  lassign $entry index bterm
  set net [$bterm getNet]
  set length 0
  set inverting 0
  set phases {}
  set previous_phase ""
  set first_flop ""
  set last_flop ""
  set end ""
  while {$end eq ""} {
    array unset seen
    set loads [chain_loads $net 0 {} seen]
    if {[llength $loads] != 1} {
      set where [expr {$last_flop eq "" ? "at its scan input" : "after $last_flop"}]
      set what [expr {[llength $loads] ? "forks to [llength $loads] scan loads" : "reaches no scan load"}]
      lappend broken "scan_in\[$index\] $what $where"
      set end broken
      break
    }
    lassign [lindex $loads 0] kind target inverters latches
    set inverting [expr {($inverting + $inverters) % 2}]
    incr latch_count [llength $latches]
    switch $kind {
      port {
        set end $target
      }
      flop {
        set name [$target getName]
        if {[info exists on_chain($name)]} {
          lappend broken "scan_in\[$index\] reaches $name, already on $on_chain($name)"
          set end broken
          break
        }
        set on_chain($name) "scan_in\[$index\]"
        set phase [phase_of $target]
        set fault [crossing_fault $previous_phase $phase $latches $name]
        if {$fault ne ""} {
          lappend crossings "scan_in\[$index\] $fault"
        }
        if {$phase ne $previous_phase} {
          lappend phases $phase
        }
        set previous_phase $phase
        set source [enable_source [pin_net $target SE]]
        if {$source ne "scan_en"} {
          lappend enables "$name SE from $source"
        }
        if {$first_flop eq ""} {
          set first_flop $name
        }
        set last_flop $name
        incr length
        set inverting [expr {!$inverting}]
        set net [pin_net $target QN]
      }
      block {
        set inst [$target getInst]
        set pin [[$target getMTerm] getName]
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
          lappend broken "scan_in\[$index\] reaches [$inst getName]/$pin"
          set end broken
          break
        }
        if {![info exists partition($inner)]} {
          lappend broken "scan_in\[$index\] enters [$inst getName]/$pin, which no partition map gives"
          set end broken
          break
        }
        lassign $partition($inner) inner_length inner_inverting inner_first inner_last
        set phase [phase_of $inst clk]
        set fault [crossing_fault $previous_phase $phase $latches [$inst getName]/$pin]
        if {$fault ne ""} {
          lappend crossings "scan_in\[$index\] $fault"
        }
        if {$phase ne $previous_phase} {
          lappend phases $phase
        }
        set previous_phase $phase
        if {$first_flop eq ""} {
          set first_flop [$inst getName]/$inner_first
        }
        set last_flop [$inst getName]/$inner_last
        incr length $inner_length
        set inverting [expr {($inverting + $inner_inverting) % 2}]
        set net [pin_net $inst scan_out\[$inner\]]
      }
    }
  }
  if {$end eq "broken"} {
    continue
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "scan_in\[$index\] ends at $end"
    continue
  }
  if {$length == 0} {
    lappend broken "scan_in\[$index\] reaches $end through no flop"
    continue
  }
  if {[string match $synchronizer_first $last_flop]} {
    lappend synchronizer_ends "scan_in\[$index\] ends on $last_flop"
  }
  lappend rows [list $index "scan_in\[$index\]" $end [join $phases >] $length [expr {$inverting ? "yes" : "no"}] $first_flop $last_flop]
}

# FLOPS OFF THE CHAINS
# Only the flops named in CHAINS_OFF_CHAIN may stay off; here the shift clock divider and its test_mode synchronizer.
set off {}
set stray {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ni {scan_flop flop} || [info exists on_chain([$inst getName])]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $off_chain {string match $pattern $name}] 1] >= 0} {
    lappend off $name
  } else {
    lappend stray $name
  }
}

# VERDICTS
set chains [llength $inputs]
set lengths [lmap row $rows {lindex $row 4}]
set longest_limit 450
set spread_limit 10.0
verdict [expr {![llength $broken]}] "chains traced" "[llength $rows] of $chains from scan_in to scan_out[first $broken]"
verdict [expr {![llength $stray]}] "flops on chains" "[array size on_chain] on chains, [llength $off] off by design, [llength $stray] others off[first $stray]"
verdict [expr {![llength $enables]}] "scan enables" "[llength $enables] flops with SE not from scan_en[first $enables]"
verdict [expr {![llength $crossings]}] "phase groups" "[llength $crossings] crossings without a lockup latch on the launching phase, $latch_count lockup latches[first $crossings]"
verdict [expr {![llength $synchronizer_ends]}] "chain ends" "[llength $synchronizer_ends] chains end on a synchronizer's first stage[first $synchronizer_ends]"
set spread 0.0
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  verdict [expr {$longest <= $longest_limit}] "chain length" "longest $longest flops (limit $longest_limit)"
  set level [expr {$partition_map eq "" ? "this level" : "both levels"}]
  verdict [expr {$spread <= $spread_limit}] "chain balance" \
    "$shortest to $longest flops across $level, the longest [format %.1f $spread]% over the shortest (limit [format %.0f $spread_limit]%)"
}

# MAP
set channel [open $::env(CHAINS_MAP) w]
set database [string map [list "[pwd]/" ""] $::env(CHAINS_DATABASE)]
puts $channel "# Generated by '$::env(CHAINS_COMMAND)' (scripts/scan_chains.tcl) from $database; do not edit."
puts $channel "# [$block getName]: $chains chains, [array size on_chain] of its own flops on them, [llength $off] off them by design."
if {$partition_map ne ""} {
  puts $channel "# Chains through a partition take its length, inversion and end flops from [string map [list "[pwd]/" ""] $partition_map]."
}
if {[llength $lengths]} {
  puts $channel "# Lengths $shortest to $longest flops, the longest [format %.1f $spread]% over the shortest; $latch_count lockup latches."
}
puts $channel "# Inverting: scan_out shows the complement of the bit shifted in, since each SDFH drives its successor from QN."
puts $channel [format "%-5s %-14s %-14s %-24s %6s %9s  %s  %s" chain scan_in scan_out phase length inverting first_flop last_flop]
foreach row $rows {
  puts $channel [format "%-5s %-14s %-14s %-24s %6s %9s  %s  %s" {*}$row]
}
foreach line $broken {
  puts $channel "# broken: $line"
}
close $channel
puts "Map written to $::env(CHAINS_MAP)"

if {$failures} {
  puts "SCAN CHAINS FAIL: $failures checks"
  exit 1
}
puts "SCAN CHAINS PASS"
