# The clock tree must reconnect the requantizer's rounding registers, so the dont_touch
# that kept them through the floorplan is taken off again; nothing after the floorplan
# removes a register without loads.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![regexp {^u_requantizer/rq_(guard|lsb|sticky)$} [$net getName]]} {
    continue
  }
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $driver setDoNotTouch 0
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal]} {
            [$source getInst] setDoNotTouch 0
          }
        }
      }
    }
  }
}
