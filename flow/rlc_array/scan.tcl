# CLOCK TRACING
# The port that clocks a pin, followed back through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set next [$term getNet]
      }
    }
    set net $next
  }
  return ""
}

# The flops that reach a net through at most depth gates.
proc cone_flops {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[cone_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# FLOP CLASSES
# A flop that samples a flop of the other clock (a synchronizer's first stage, or a register of held
# crossing data) and a synchronizer's second stage stay plain flops, so no chain runs through a crossing.
proc synchronizer_stages {flops} {
  set stages {}
  foreach inst $flops {
    set own [clock_port [$inst findITerm CLK]]
    foreach source [cone_flops [[$inst findITerm D] getNet] 2] {
      set other [clock_port [$source findITerm CLK]]
      if {$own ne "" && $other ne "" && $own ne $other} {
        dict set stages [$inst getName] first
      }
    }
  }
  foreach inst $flops {
    foreach source [cone_flops [[$inst findITerm D] getNet] 2] {
      if {[dict exists $stages [$source getName]] && [dict get $stages [$source getName]] eq "first"} {
        dict set stages [$inst getName] second
      }
    }
  }
  return $stages
}

proc plain_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# STITCHING
# Flops in rows of the given height, walked west to east and back, so each chain link is short.
proc serpentine {flops row} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $row)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The output port leaves the tie cell or constant that drove it and joins the chain's last flop.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach term [$old getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach term [$old getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc stitch {block flops chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }
  drive_port $block "scan_out\[$chain\]" $net
}

# Chains 12 to 14 share the core clock's flops equally, and chain 15 takes the ring clock's.
proc stitch_chains {block} {
  set row [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_port [$inst findITerm CLK]] eq "ring_clk"} {
      lappend ring $inst
    } else {
      lappend core $inst
    }
  }
  set core [serpentine $core $row]
  set length [expr {([llength $core] + 2) / 3}]
  for {set chain 0} {$chain < 3} {incr chain} {
    set part [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    stitch $block $part [expr {12 + $chain}]
    puts "scan: chain [expr {12 + $chain}] holds [llength $part] flops"
  }
  stitch $block [serpentine $ring $row] 15
  puts "scan: chain 15 holds [llength $ring] flops"
}
