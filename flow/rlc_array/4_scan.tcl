source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# SDFH has the same clock, data and inverted output as DFFHQN, plus the scan pins, so each flop is
# replaced in place with its connections and name kept.
set flops [plain_flops $block]
set stages [synchronizer_stages $flops]
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $stages $name]} continue
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis ties each gate's test enable low, and the chains behind a gate would shift only while its
# functional enable happens to be set, so the test enable moves to scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

global_connect
puts "scan: $swapped flops swapped, [dict size $stages] synchronizer stages kept, $gates clock gates on scan_en"

save_stage 4_scan
