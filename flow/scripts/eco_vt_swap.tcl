# Last repairs on the routed database, by threshold voltage alone.
#
# Cells of one size have the same outline and pins in every Vt of the kit, so a
# swap leaves placement and wires as they are: only the GDS changes. Run after the
# final report, on the filled database with its extracted parasitics, it takes the
# cells of every path that ends within 3 ps of setup, and the drivers of every pin
# within 3% of the kit's 320 ps slew limit, one Vt faster within the level's
# ASAP7_USE_VT. Swaps that would leave hold worse than before, or
# under zero, are taken back. The flow's final report and GDS steps then rebuild
# 6_final.* from the result. Run through ORFS's 'run' target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(NSU_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
# margins in ps, the SDC's unit
set setup_margin 3
set slew_floor [expr {320 * 0.97}]

# Vt suffixes from slow to fast, as far as the level allows them
set order {}
foreach {vt suffix} {RVT _R LVT _L SLVT _SL} {
  if {[lsearch $::env(ASAP7_USE_VT) $vt] >= 0} {
    lappend order $suffix
  }
}

proc ::faster_master {master_name order} {
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master_name -> stem suffix]} {
    return ""
  }
  set index [lsearch $order $suffix]
  if {$index < 0 || $index + 1 >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order [expr {$index + 1}]]
}

# combinational cells only: flops, clock gates, clock buffers and spares keep theirs
proc ::swappable {inst} {
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc ::worst_hold {} {
  return [sta::worst_slack_cmd min]
}

set hold_before [::worst_hold]
puts "eco_vt_swap: before: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time $hold_before 1] ps"

set swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set wanted [dict create]

  # cells on paths that end within the setup margin
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst ne "NULL" && [::swappable $inst]} {
        dict set wanted [$inst getName] $inst
      }
    }
  }

  # drivers of pins near their slew limit, at every corner
  set limit_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $slew_floor} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && [::swappable $inst]} {
        dict set wanted [$inst getName] $inst
      }
    }
  }

  set count 0
  dict for {name inst} $wanted {
    set faster [::faster_master [[$inst getMaster] getName] $order]
    if {$faster eq ""} {
      continue
    }
    lappend swaps [list $inst [[$inst getMaster] getName]]
    $inst swapMaster [$db findMaster $faster]
    incr count
  }
  puts "eco_vt_swap: round $round: $count cells one Vt faster, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {$count == 0} {
    break
  }
}

# hold must not come out worse than it went in
set hold_floor [expr {min(0.0, $hold_before)}]
set undone 0
while {[::worst_hold] < $hold_floor && [llength $swaps] > 0} {
  lassign [lindex $swaps end] inst master_name
  set swaps [lrange $swaps 0 end-1]
  $inst swapMaster [$db findMaster $master_name]
  incr undone
}
puts "eco_vt_swap: [llength $swaps] swaps kept, $undone taken back for hold; setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [::worst_hold] 1] ps"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
