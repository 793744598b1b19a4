set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# FLOPS TO SCAN FLOPS
# The scan twin has two more pins, so each flop is rebuilt in place as the
# SDFH of its own size and threshold. Its scan input is parked on its own
# data net until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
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
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en, $plain other sequential cells left"
if {$plain > 0} {
  error "scan: $plain flops or latches have no scan twin"
}
