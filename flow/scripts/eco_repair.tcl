# Last repairs on the routed database, as a stage of its own after the final report.
#
# Sign-off extracts the routed wires, and a few pins can then miss what the
# estimates before routing met (a slew or setup by a few picoseconds). This stage
# reads the filled, routed database with its extracted parasitics, repairs slew,
# capacitance, setup and hold with small margins, legalizes only the cells that
# changed, rips up the wires of every net whose pins changed or moved, and routes
# them again incrementally. It writes 6_1_fill.odb again; the flow's final report
# and GDS steps then rebuild 6_final.* from it. Run through ORFS's 'run' target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(NSU_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
puts "eco_repair: before: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# every instance's master and place before the repairs
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# the level's own edits; nets whose pins they move are left in ::nsu_clock_touched
set ::nsu_clock_touched {}
foreach step $::env(NSU_ECO_STEPS) {
  source $step
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 2
repair_timing -hold -hold_margin 5

# legalize the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed, appeared or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
    puts "eco_repair: removed $name"
  }
}
foreach net $::nsu_clock_touched {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_repair: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched] == 0} {
  puts "eco_repair: nothing to route"
}

# The router can stop on a pin of an untouched net that a changed cell now crowds
# (DRT-1231, no access point). That net loses its wires too, and the router runs
# again; the pin's name is read from the log, since the error carries only its id.
set log_file [file join $::env(LOG_DIR) eco_repair.log]
for {set attempt 1} {[dict size $touched] > 0} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]} {
    break
  }
  set pin ""
  if {[file exists $log_file]} {
    set handle [open $log_file]
    foreach line [split [read $handle] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $handle
  }
  if {$pin eq "" || $attempt >= 5} {
    error "eco_repair: detailed routing failed: $message"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_repair: detailed routing failed on $pin, an instance not found"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  puts "eco_repair: $pin has no access point; [$net getName] is routed again"
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
}
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
