# Metal-only respin, second session: detailed routing of the nets that
# flow/scripts/respin_eco.tcl touched, with every other net held as special
# wiring; the held nets then get their own wires and guides back.
source $::env(SCRIPTS_DIR)/util.tcl
log_cmd read_db $::env(RESULTS_DIR)/respin_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set held {}
foreach net [$block getNets] {
  if {[odb::dbIntProperty_find $net respin_wire] ne "NULL"} {
    lappend held $net
  }
}

set threads [expr {[env_var_exists_and_non_empty NSU_RESPIN_THREADS] ? $::env(NSU_RESPIN_THREADS) : 4}]
set_thread_count $threads
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
file delete $drc_report
set arguments [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
if {[llength $held]} {
  lappend arguments -no_pin_access
} else {
  # With every net regular, the router stopped on the routed top for want of an
  # access point on u_axi_master/u_aw_fifo/store[1][29]/SI (DRT-1231, first respin
  # of the fifth-pass top). The pin access step runs ahead of it, as in
  # flow/scripts/eco_top_repair.tcl, whose third try then routed clean; on the
  # respin top the router still stopped there (second try), so this is not the
  # cure.
  set access_arguments {}
  append_env_var access_arguments dbProcessNode -db_process_node 1
  append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$access_arguments
}
# Pins on which an earlier try of this session stopped with DRT-1231 (a pin without
# an access point, on a net that the edit did not touch: the respin of the
# fifth-pass top stopped twice on u_axi_master/u_aw_fifo/store[1][29]/SI). make
# respin-* lists them from that try's log; their nets lose their wires and are
# routed again on their own guides.
if {[env_var_exists_and_non_empty NSU_RESPIN_REROUTE_PINS] && [file exists $::env(NSU_RESPIN_REROUTE_PINS)]} {
  set handle [open $::env(NSU_RESPIN_REROUTE_PINS)]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set rerouted 0
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set pin_name [string range $name [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 994 "respin: pin $name of an earlier try not found"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 995 "respin: pin $name of an earlier try has no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
    puts "respin: net [$net getName] of $name routed again (DRT-1231 in an earlier try)"
  }
  utl::info FLW 996 "respin: $rerouted nets of pins without access in earlier tries routed again"
}
# NSU_RESPIN_REROUTE_ALL=1: every signal net but the clock nets loses its wires and
# is routed again on its guides. On the top, the incremental route stopped on
# DRT-1231 at a scan flop's SI pin in three tries, each time at another pin
# (respin-top-1 to -3); the top's own repair stage reroutes nearly every net
# anyway. The clock nets keep their wires, so that the tree's latencies stay.
if {[env_var_equals NSU_RESPIN_REROUTE_ALL 1]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 997 "respin: $cleared signal nets routed again from their guides; clock nets keep their wires"
}
log_cmd detailed_route {*}$arguments

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $handle
}
if {$violations} {
  utl::error FLW 990 "respin: detailed routing left $violations violations ($drc_report)"
}

# held nets back
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire_id [odb::dbIntProperty_find $net respin_wire]
  [odb::dbWire_getWire $block [$wire_id getValue]] attach $net
  odb::dbProperty_destroy $wire_id
  set guides [odb::dbStringProperty_find $net respin_guides]
  foreach saved [$guides getValue] {
    lassign $saved layer via_layer x1 y1 x2 y2 congested jumper term
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
  odb::dbProperty_destroy $guides
}
utl::info FLW 991 "respin: [llength $held] held nets restored"

if {![design_is_routed]} {
  utl::error FLW 992 "respin: the design has unrouted nets"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/respin_antennas.log]} {
  utl::warn FLW 993 "respin: antenna violations, see $::env(REPORTS_DIR)/respin_antennas.log"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file delete $::env(RESULTS_DIR)/respin_edit.odb
