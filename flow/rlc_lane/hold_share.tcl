# Hold repair names its buffers hold*, so their share of the cell area can
# be read from any later database. Macros, taps and fill are left out.
proc write_hold_share {file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set out [open $file w]
  puts $out [format "hold_buffers %d\nhold_area_um2 %.1f\ncell_area_um2 %.1f\nhold_share_pct %.2f" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  close $out
}
