# After legalization: every cell within 25 um of a spare group's nearest cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit 25.0

set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend spare_cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {![llength $spare_cells]} {
  utl::error FLW 931 "spare_reach: no spare cells in the design"
}

# a coarse bucket grid keeps the search short
set bucket 10.0
foreach cell $spare_cells {
  lassign $cell x y
  dict lappend buckets "[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]" $cell
}

set worst 0.0
set worst_name ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  set column [expr {int($x / $bucket)}]
  set row [expr {int($y / $bucket)}]
  for {set dx -3} {$dx <= 3} {incr dx} {
    for {set dy -3} {$dy <= 3} {incr dy} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach cell [dict get $buckets $key] {
        set nearest [expr {min($nearest, hypot($x - [lindex $cell 0], $y - [lindex $cell 1]))}]
      }
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
utl::info FLW 932 [format "spare_reach: farthest cell %.1f um from a spare cell (%s)" $worst $worst_name]
if {$worst > $reach_limit} {
  utl::error FLW 933 [format "spare_reach: %s is %.1f um from the nearest spare cell, more than %.0f um" $worst_name $worst $reach_limit]
}
