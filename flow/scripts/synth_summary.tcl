# Cell count, area and threshold-voltage share of a level's synthesized netlist,
# written as JSON for flow/floorplan.py and the run records.
# Environment: NSU_LEVEL, NSU_RESULTS (the level's ORFS results folder), NSU_OUT.

read_db $::env(NSU_RESULTS)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set cell_area 0.0
set macros {}
set flops 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] [$master getName] $area]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
  if {[$master isSequential]} {
    incr flops
  }
}

set macro_json {}
foreach macro $macros {
  lassign $macro name master area
  lappend macro_json [format {{"name": "%s", "master": "%s", "area_um2": %.3f}} $name $master $area]
}

set out [open $::env(NSU_OUT) w]
puts $out "{"
puts $out "  \"level\": \"$::env(NSU_LEVEL)\","
puts $out "  \"cells\": $cells,"
puts $out "  \"flops\": $flops,"
puts $out [format {  "cell_area_um2": %.3f,} $cell_area]
puts $out "  \"vt_cells\": {\"LVT\": $vt_count(L), \"RVT\": $vt_count(R), \"SLVT\": $vt_count(SL)},"
puts $out [format {  "slvt_pct": %.2f,} [expr {$cells ? 100.0 * $vt_count(SL) / $cells : 0.0}]]
puts $out "  \"macros\": \[[join $macro_json {, }]\]"
puts $out "}"
close $out

puts [format "%s: %d cells, %.1f um2 of cells, %d flops, SLVT %.1f%%, %d macros" \
  $::env(NSU_LEVEL) $cells $cell_area $flops [expr {$cells ? 100.0 * $vt_count(SL) / $cells : 0.0}] [llength $macros]]
