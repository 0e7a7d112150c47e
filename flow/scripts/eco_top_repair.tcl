# Placement repairs on the routed top, for what the Vt swaps cannot mend: long clock
# leaves and far port input buffers. Run through ORFS's 'run' target after
# eco_port_clock.tcl; the final report, netlist, extraction and GDS follow.
#
# Leaves. The tree builder is asked to cluster sinks within 40 um, yet on the fifth
# pass it built a fab_clk leaf that reached from x = 186 to 303 um, and 22
# of its register clock pins saw 90.6 ps of slew at TT against 60 (sign-off's
# clocks check). A leaf whose sinks lie more than NSU_LEAF_REACH um (Manhattan)
# from its buffer is split: its sinks are grouped within NSU_LEAF_REACH of a seed,
# the group nearest the buffer stays, and each other group gets a buffer of the
# leaf's own cell at its centre, driven from the leaf buffer's input net, so that
# the new leaf has the same depth in the tree.
#
# Port input buffers. The flow's port buffer of scan_in[0] sat far from its pin,
# so the port net carried 28.6 fF and the path into the NW cluster's scan_in[0]
# missed the 0.45 ns port budget by 7.5 ps at SS in functional mode. An input
# port buffer more than NSU_PORT_BUFFER_REACH um from its pin, on a path with less
# than 10 ps of setup slack at SS, moves next to the pin and becomes a BUFx12f.
#
# Slew. The Vt swaps (eco_vt_swap.tcl) cannot help a driver that is already of the
# fastest Vt that the level allows. On the top built from this flow, a synthesis
# BUFx2 in the colour buffer drove ten loads spread over 140 um; the wire was
# estimated at 23.4 fF at placement and came out 36.1 fF once routed, and five of
# its loads saw 341.9 ps of slew at SS against the kit's 320 (top-route-7). A
# driver of any pin whose slew still exceeds NSU_ECO_SLEW_TARGET ps (default 288,
# 90% of the limit, for the gap between the flow's extraction and sign-off's) is
# upsized in its own family and Vt, to the smallest size that brings every load of
# its net under the target, judged with the routed parasitics.
#
# The touched nets, and every net of a cell that legalisation moved, lose their
# wires and are routed again, globally and then in detail, with the fill cells
# taken out around the edit and put back after it.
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
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $::env(CORNERS) 0]
set leaf_reach [expr {[info exists ::env(NSU_LEAF_REACH)] ? $::env(NSU_LEAF_REACH) : 40.0}]
set port_reach [expr {[info exists ::env(NSU_PORT_BUFFER_REACH)] ? $::env(NSU_PORT_BUFFER_REACH) : 20.0}]

proc ::um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc ::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every instance's place before the edit, to find what legalisation moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# the edits, between the incremental global route's start and end
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched {}
set new_insts {}

# leaves (flow/scripts/leaf_split.tcl; the tree stage splits them in a new build)
set ::env(NSU_LEAF_SPLIT_STEP) 0
source $::env(NSU_FLOW_DIR)/scripts/leaf_split.tcl
lassign [::nsu_split_far_leaves $leaf_reach] new_insts split_nets
lappend touched {*}$split_nets

# port input buffers
set core [$block getCoreArea]
set upsized 0
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [::centre $buffer] bx by
  set distance [::um [expr {abs($px - $bx) + abs($py - $by)}]]
  if {$distance <= $port_reach} {
    continue
  }
  set out_pin [get_pins [$buffer getName]/Y]
  set slack [get_property $out_pin slack_max]
  if {$slack eq "INF" || $slack >= 10.0} {
    continue
  }
  set x [expr {max([$core xMin], min([$core xMax] - 2000, $px))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, $py))}]
  $buffer setLocation $x $y
  $buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
  lappend touched $port_net [[$buffer findITerm Y] getNet]
  lappend port_buffers $buffer
  incr upsized
  puts [format "eco_top_repair: %s: buffer %s %.1f um from its pin (slack %.1f ps) moved to the pin as BUFx12f" \
    [$bterm getName] [$buffer getName] $distance $slack]
}

# slew: drivers of pins over the target, upsized within their family and Vt
set slew_target [expr {[info exists ::env(NSU_ECO_SLEW_TARGET)] ? $::env(NSU_ECO_SLEW_TARGET) : 288.0}]
proc ::dont_use_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc ::pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}
# larger masters of the same family, Vt and pins, smallest area first
proc ::larger_masters {master} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)(_ASAP7_75t_(R|L|SL))$} [$master getName] -> family size suffix]} {
    return {}
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set pins [::pin_names $master]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${family}x\[0-9p\]+f?${suffix}\$" $name] || [::dont_use_master $name]} {
        continue
      }
      set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$candidate_area <= $area || [::pin_names $candidate] ne $pins} {
        continue
      }
      lappend found [list $candidate_area $candidate]
    }
  }
  set masters {}
  foreach entry [lsort -real -index 0 $found] {
    lappend masters [lindex $entry 1]
  }
  return $masters
}
# the worst slew (ps) over the input pins on an instance's output nets
proc ::worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
set slew_drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_target} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      utl::warn FLW 7186 "eco_top_repair: [get_full_name $pin] at [format %.1f $slew] ps has a driver that this step does not resize"
      continue
    }
    dict set slew_drivers [$inst getName] $inst
  }
}
set resized {}
dict for {name inst} $slew_drivers {
  set original [$inst getMaster]
  set before_slew [::worst_load_slew $inst]
  set chosen ""
  foreach candidate [::larger_masters $original] {
    $inst swapMaster $candidate
    set chosen $candidate
    if {[::worst_load_slew $inst] <= $slew_target} {
      break
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 7187 "eco_top_repair: $name ([$original getName]) has no larger size to take"
    continue
  }
  lappend resized $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
  puts [format "eco_top_repair: %s %s -> %s, worst load slew %.1f -> %.1f ps (target %.1f)" \
    $name [$original getName] [$chosen getName] $before_slew [::worst_load_slew $inst] $slew_target]
}

if {[info exists ::env(NSU_ECO_DRY)] && $::env(NSU_ECO_DRY)} {
  utl::info FLW 7174 "eco_top_repair: dry run, [llength $new_insts] leaf buffers, $upsized port buffers and [llength $resized] slew drivers planned, nothing written"
  exit 0
}
if {![llength $touched]} {
  utl::info FLW 7171 "eco_top_repair: nothing to repair"
  global_route -end_incremental
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit 0
}

# legalise around the edit, fill cells out and back in
remove_fillers
# only the new and the moved buffers are legalised: every other cell is locked,
# since a neighbour that legalisation moves can lose its pin access once the
# wires around it stay (DRT-1231 on a moved scan flop, first try of this stage)
set edited [concat $new_insts $port_buffers $resized]
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $edited $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Pins that keep no access point among the standing wires stop the detailed router
# (DRT-1231 on u_axi_master/u_aw_fifo/store[1][29]/SI, a cell that neither moved
# nor changed, in the first two tries of this stage): their nets lose their wires
# too and are routed again on their own guides.
set access_arguments {}
append_env_var access_arguments dbProcessNode -db_process_node 1
append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_arguments
set no_access 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$iterm getPrefAccessPoints]]} {
      incr no_access
      puts "eco_top_repair: no access point on [$inst getName]/[[$iterm getMTerm] getName], net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
}
utl::info FLW 7175 "eco_top_repair: $no_access pins without an access point"
utl::info FLW 7172 "eco_top_repair: [llength $new_insts] leaf buffers added, $upsized port buffers moved, [llength $resized] slew drivers upsized, $moved cells placed anew, [llength $touched] nets to route again"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_top_repair_drc.rpt -verbose 1
set drc_count [detailed_route_num_drvs]
if {$drc_count > 0} {
  utl::error FLW 7173 "eco_top_repair: $drc_count routing violations after the repair"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
