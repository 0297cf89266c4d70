# Once the tree is built, each chain keeps its flops and ports but takes its flops in a new order. Flops on one leaf
# net of the tree follow each other, since their clock paths part only at the leaf. The leaf groups are binned by their
# mean clock arrival at the slow corner in steps of 10 ps, well under a scan flop's clock-to-output, and the bins follow
# each other from the latest clock to the earliest, so that shift paths run from later clocks to earlier ones. Inside a
# bin the groups go northward and southward in turn. In placement order about 2,300 shift paths missed hold at the fast
# corner, against about 400 in this order, for 15 mm more scan wiring.
set block [ord::get_db_block]
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
set slow_corner [lindex [dict keys $means] 0]
set bin_width 10e-12

proc chain_output {flop} {
  return [[$flop findITerm QN] getNet]
}

# The scan input that a net reaches, directly or through buffers, and the buffer inputs on the way
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm {}]
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [scan_load [[$inst findITerm Y] getNet]] found passed
      if {$found ne ""} {
        return [list $found [linsert $passed 0 $iterm]]
      }
    }
  }
  return {"" {}}
}

# The buffer input on a flop's output net that leads to a scan output port through buffers that drive nothing else.
# Only such a buffer may take a new last flop: a buffer on the way that also drives logic keeps its input, since
# moving it moves that logic to the new flop too.
proc port_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[port_only $output]} {
      return $iterm
    }
    set deeper [port_load $output]
    if {$deeper ne ""} {
      return $deeper
    }
  }
  return ""
}

# Whether a net reaches a scan output port and nothing else, directly or through buffers
proc port_only {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    return [expr {[llength $loads] == 0}]
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set inst [[lindex $loads 0] getInst]
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [port_only [[$inst findITerm Y] getNet]]}]
}

# CHAINS AS STITCHED
set chains {}
set scan_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set entry ""
  while {1} {
    lassign [scan_load $net] si passed
    if {$si eq ""} {
      break
    }
    if {$entry eq ""} {
      set entry $si
    } else {
      lappend scan_buffers {*}[lmap iterm $passed {$iterm getInst}]
    }
    lappend flops [$si getInst]
    set net [chain_output [$si getInst]]
  }
  set exit [port_load $net]
  if {![llength $flops] || $exit eq ""} {
    error "scan reorder: chain [$bterm getName] is broken after [llength $flops] flops"
  }
  lappend chains [list [[$entry getNet] getName] $flops $exit]
}

# NEW ORDER
set relinked 0
foreach chain $chains {
  lassign $chain first_net_name flops exit
  set first_net [$block findNet $first_net_name]

  set groups [dict create]
  foreach flop $flops {
    set latency [dict get $register_pins [sta::find_pin "[$flop getName]/CLK"] $slow_corner]
    lassign [$flop getLocation] x y
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $y $x $latency $flop]
  }
  set ranked {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set centre [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set bin [expr {int(floor($mean / $bin_width))}]
    lappend ranked [list $bin $centre [lsort -integer -index 0 $members]]
  }
  set bins [dict create]
  foreach group [lsort -real -index 1 $ranked] {
    dict lappend bins [lindex $group 0] [lindex $group 2]
  }
  set ordered {}
  set northward 1
  foreach bin [lsort -integer -decreasing [dict keys $bins]] {
    set members [concat {*}[dict get $bins $bin]]
    if {!$northward} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap member $members {lindex $member 3}]
    set northward [expr {!$northward}]
  }

  # The first flop keeps the net from the scan input's buffer, and the scan output's buffer moves to the new last flop.
  set previous $first_net
  foreach flop $ordered {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [chain_output $flop]
  }
  $exit disconnect
  $exit connect $previous
  incr relinked [llength $ordered]
}

# Buffers that fed only scan inputs before the new order now drive nothing. They are taken from the end of each
# buffer string back towards the flop.
set removed 0
foreach inst [lreverse $scan_buffers] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "Scan reorder: $relinked flops in [llength $chains] chains ordered by leaf net and clock arrival; $removed idle buffers removed"
