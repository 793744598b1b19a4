set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# CLOCK AND DATA TRACING
# The clock port behind a pin, through buffers, inverters and clock gates.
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
proc source_flops {net depth} {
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
          lappend found {*}[source_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# SYNCHRONIZER STAGES
# A first stage samples one flop of the other clock and nothing else, and
# is sampled alone by its second stage. Both stay plain flops and out of
# the chains, so that no chain ends in or runs through a crossing. The held
# count of the handshake also samples one flop of the other clock, but its
# outputs go on into logic, so the second condition leaves it out.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set single {}
foreach inst $flops {
  set sources [source_flops [[$inst findITerm D] getNet] 2]
  if {[llength $sources] == 1} {
    dict set single $inst [lindex $sources 0]
  }
}
set stages {}
dict for {inst source} $single {
  set own [clock_port [$inst findITerm CLK]]
  if {$own eq "" || ![dict exists $single $source]} continue
  set first [dict get $single $source]
  set other [clock_port [$first findITerm CLK]]
  if {$other ne "" && $other ne $own && [clock_port [$source findITerm CLK]] eq $own} {
    dict set stages [$source getName] first
    dict set stages [$inst getName] second
  }
}

# The names cross-check the tracing, so a change in the synchronizer cell
# or in the netlist's names stops the flow here.
set named [lsort [lmap inst $flops {
  if {![string match *sync_*.stage* [$inst getName]]} continue
  $inst getName
}]]
if {$named ne [lsort [dict keys $stages]]} {
  error "scan: synchronizer stages by tracing ([lsort [dict keys $stages]]) and by name ($named) differ"
}
dict for {name stage} $stages {
  puts "scan: $name kept as a plain flop ($stage stage)"
}

# FLOPS TO SCAN FLOPS
# The scan twin has two more pins, so each flop is rebuilt in place as the
# SDFH of its own size and threshold. Its scan input is parked on its own
# data net until the chains are stitched after global placement.
set swapped 0
foreach inst $flops {
  if {[dict exists $stages [$inst getName]]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
  incr swapped
}

# CLOCK GATES
# The gates' own test enable holds them open while the chains shift.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![dict exists $stages [$inst getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, [dict size $stages] synchronizer stages kept, $gates clock gates on scan_en,\
  $plain other sequential cells left"
if {$plain > 0} {
  error "scan: $plain flops or latches have no scan twin"
}
