# The respin's rounding change reads the requantizer's LSB and sticky registers, which
# have no load in the base stepping. Keep them, and the cells that drive their nets,
# from the floorplan's dead-logic removal. Supplies are joined first, because
# global_connect skips dont_touch cells.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set kept 0
foreach net [$block getNets] {
  if {![regexp {^u_requantizer/rq_(guard|lsb|sticky)$} [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $driver setDoNotTouch 1
    incr kept
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal]} {
            [$source getInst] setDoNotTouch 1
            incr kept
          }
        }
      }
    }
  }
}
if {$::env(DESIGN_NAME) eq "nsu_cluster" && $kept < 6} {
  utl::error FLW 921 "keep_eco_nets: found $kept of the 6 drivers of u_requantizer rq_guard, rq_lsb and rq_sticky"
}
