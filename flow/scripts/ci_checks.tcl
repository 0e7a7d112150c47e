# Flow checks on a placed database; each failure is an error. Run through ORFS's 'run'
# target (libraries and settings loaded) with NSU_STAGE naming the database stem and
# NSU_CHECK_SDC the constraints under test.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(NSU_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]

# constraints that match nothing: keep the warnings of reading the SDC
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(NSU_CHECK_SDC)} message]
set warnings [sta::redirect_string_end]
estimate_parasitics -placement
if {$read_error} {
  lappend failures "sdc: $message"
}
foreach line [split $warnings "\n"] {
  if {[regexp {Warning|not found|matched no} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set unconstrained [sta::redirect_string_end]
foreach line [split $unconstrained "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "constrained: [string trim $line]"
  }
}

# macros: inside the core, on the manufacturing grid, never rotated, no overlap
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name: not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name: rotated ([$inst getOrient])"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}

# supplies: every cell's supply pins on VDD or VSS, and each grid connected to its pins
# (cells are not on their rows before detailed placement, so the grid is checked alone)
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "supply: $net_name grid: $message"
  }
}

foreach failure $failures {
  puts "CI FAIL $failure"
}
if {[llength $failures]} {
  puts "CI flow checks: [llength $failures] failures"
  exit 1
}
puts "CI flow checks: passed (sdc, constrained endpoints, macros, supplies)"
