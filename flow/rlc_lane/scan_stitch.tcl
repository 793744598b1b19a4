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

# A chain that ends on a synchronizer's first stage shows as a crossing to
# the sign-off check, so such a flop trades places with its neighbour.
set ordered {}
foreach chain $chains {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match *sync*.stage1* [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  lappend ordered $chain
}
set chains $ordered

# STITCHING
# ASAP7 scan flops have QN only, so the data inverts at every stage.
set index 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    if {[$driver isOutputSignal] && [llength [[$driver getInst] getITerms]] <= 3} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  puts "scan: chain $index holds [llength $chain] flops"
  incr index
}
