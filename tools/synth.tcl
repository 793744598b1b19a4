proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

proc either {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [need SYNTH_TOP]
set out [need SYNTH_OUT]
set sdc [need SYNTH_SDC]
set boxes [either SYNTH_BLACKBOX ""]
file mkdir $out

# LIBRARIES
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set groups {AO INVBUF OA SIMPLE}
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group $groups {
    lappend libs {*}[glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}

# Macro views come last because the first library fixes the time unit (ps).
foreach box $boxes {
  if {[file exists $kit/$box.lib]} {
    lappend libs $kit/$box.lib
  }
}
lappend libs {*}[either SYNTH_EXTRA_LIBS ""]

set_thread_count [either SYNTH_THREADS 8]
foreach lib $libs {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {*DFFHQx4_* *DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L

# SOURCES
set files {}
set list [open [need SYNTH_FILES]]
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} {
    lappend files $line
  }
}
close $list

set box_args {}
foreach box $boxes {
  lappend box_args -blackbox $box
}
read_rtl -top $top {*}$box_args {*}$files

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity so that the sign-off RTL check and
# the equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L
set_layout_estimate -figures [list leak_price [either SYNTH_LEAK_PRICE 0.3]]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
