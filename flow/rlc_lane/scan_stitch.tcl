set block [ord::get_db_block]

# Follows a clock net back through clock gates and buffers to its port.
proc clock_port {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    set through [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set input [$inst findITerm $through]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# FLOPS BY CLOCK
# The synchronizer stages were left plain flops by the swap, so no chain
# takes them.
set by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend by_clock [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {port insts} $by_clock {
  puts "scan: [llength $insts] flops on $port"
}
foreach port [dict keys $by_clock] {
  if {$port ni {clk ring_clk}} {
    error "scan: flops clocked from '$port' fit no chain"
  }
}

# CHAINS
# Chains 0 and 1 split the clk flops into a south and a north half, and
# chain 2 takes the ring_clk flops. Each chain runs in a serpentine over
# bands of four rows, so neighbours in the chain are neighbours on the die.
set band [expr {4 * 270}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set clk_flops [serpentine [dict get $by_clock clk] $band]
set half [expr {[llength $clk_flops] / 2}]
set chains [list \
  [lrange $clk_flops 0 [expr {$half - 1}]] \
  [lrange $clk_flops $half end] \
  [serpentine [dict get $by_clock ring_clk] $band]]

# STITCHING
# ASAP7 scan flops have QN only, so the data inverts at every stage.
set index 0
set unplugged {}
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  lappend unplugged [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  puts "scan: chain $index holds [llength $chain] flops"
  incr index
}

# UNUSED TIES
# The buffers and tie cells that held the scan outputs low keep the port's
# net name, so a written netlist would give the port a second driver. Each
# is removed with its net, back to the first net that has other loads.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] > 1} {
      return
    }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

foreach net $unplugged {
  remove_dead_drivers $net
}
