# Timing of the placed level at the slow corner, with the SDC's derates; run through
# ORFS's 'run' target so that the level's libraries and settings are loaded
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -digits 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}

set out [open $::env(NSU_METRICS) w]
puts $out [format {{"worst_setup_ps": %.1f, "tns_ps": %.1f, "worst_hold_ps": %.1f, "cells": %d, "cell_area_um2": %.1f, "utilization_pct": %.1f, "slvt_pct": %.1f}} \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {100.0 * $slvt / $cells}]]
close $out
puts "placed: [exec cat $::env(NSU_METRICS)]"
