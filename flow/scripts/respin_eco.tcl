# Metal-only respin, first session: on the base routed database, spare gates are
# reconnected by function (flow/scripts/respin_$DESIGN_NAME.tcl) and the touched
# nets routed globally again. flow/scripts/respin_route.tcl then routes them in
# detail and writes 6_1_fill of the respin variant for 'make do-6_report do-gds'.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base_dir [file join [file dirname $::env(RESULTS_DIR)] base]
if {[env_var_exists_and_non_empty NSU_RESPIN_BASE]} {
  set base_dir $::env(NSU_RESPIN_BASE)
}
if {[file normalize $base_dir] eq [file normalize $::env(RESULTS_DIR)]} {
  utl::error FLW 960 "respin: the respin must run in a FLOW_VARIANT of its own, not in $base_dir"
}
foreach file {6_final.odb 6_final.sdc 6_final.spef} {
  if {![file exists $base_dir/$file]} {
    utl::error FLW 961 "respin: no $file in $base_dir"
  }
}
log_cmd read_db $base_dir/6_final.odb
log_cmd read_sdc $base_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $base_dir/6_final.spef
}
source $::env(FASTROUTE_TCL)

set ::respin_limit 30
set ::respin_used {}
set ::respin_touched {}
set ::respin_count [dict create]

namespace eval respin {}

proc respin::net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 962 "respin: net $name not found"
  }
  return $net
}

# the one instance whose name matches the pattern
proc respin::instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 963 "respin: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc respin::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 964 "respin: [$inst getName] drives no net"
}

# The copies of a net behind its buffers and inverters, as {net inverted} pairs
proc respin::copies {net} {
  set copies [list [list $net 0]]
  for {set index 0} {$index < [llength $copies] && $index < 64} {incr index} {
    lassign [lindex $copies $index] copy inverted
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} {
        continue
      }
      if {[string match INVx* $master]} {
        lappend copies [list [respin::output $inst] [expr {!$inverted}]]
      } elseif {[regexp {^(BUFx|HB)} $master]} {
        lappend copies [list [respin::output $inst] $inverted]
      }
    }
  }
  return $copies
}

proc respin::slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        return [get_property $pin slack_max]
      }
    }
  }
  return 0
}

# A signal for a new load: of the net's copies with the wanted polarity, the one
# with the most setup slack, since a long spare stub on a register's own output
# slowed the top's quad_sel and flush_sel paths by up to 190 ps. Where that copy
# has less than 100 ps and a copy of the other polarity has more, a spare
# inverter on the latter serves instead.
proc respin::tap {net {polarity true}} {
  set wanted [expr {$polarity eq "inverted"}]
  set best {}
  set other {}
  foreach item [respin::copies $net] {
    lassign $item copy inverted
    set slack [respin::slack $copy]
    if {$inverted == $wanted} {
      if {$best eq {} || $slack > [lindex $best 1]} {
        set best [list $copy $slack]
      }
    } elseif {$other eq {} || $slack > [lindex $other 1]} {
      set other [list $copy $slack]
    }
  }
  if {$best ne {} && ($other eq {} || [lindex $best 1] >= 100 || [lindex $best 1] >= [lindex $other 1])} {
    return [lindex $best 0]
  }
  set source [lindex $other 0]
  return [respin::gate INVx1 [list A $source] [regsub -all {[^A-Za-z0-9_/]+} [$source getName] _]_respin_n]
}

# SDFH has QN alone, so the register's output net is inverted
proc respin::register {pattern {polarity true}} {
  set output [respin::output [respin::instance $pattern]]
  return [respin::tap $output [expr {$polarity eq "inverted" ? "true" : "inverted"}]]
}

proc respin::location {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of the drivers of the given nets and of the given pins
proc respin::centre {nets {pins {}}} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [respin::location $iterm]
      }
    }
  }
  foreach pin $pins {
    lappend points [respin::location $pin]
  }
  if {![llength $points]} {
    utl::error FLW 965 "respin: nothing to place a spare beside"
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A spare is free while every input sits on its group's tie net and its output is open.
proc respin::free {inst} {
  if {[lsearch -exact $::respin_used $inst] >= 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match SDFH* [[$inst getMaster] getName]]} {
      return 0
    }
    if {[$iterm isInputSignal] && $pin ni {SE SI CLK} && ($net eq "NULL" || ![regexp {^spare_.*_tie\d+$} [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc respin::spare {cell near} {
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ${cell}_* [[$inst getMaster] getName]]} {
      continue
    }
    if {![respin::free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $near 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $near 1])}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    utl::error FLW 966 "respin: no free spare $cell left"
  }
  return [lindex $best 1]
}

proc respin::touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::respin_touched $net] < 0} {
    lappend ::respin_touched $net
  }
}

proc respin::disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  respin::touch $net
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $held
}

proc respin::connect {iterm net} {
  respin::touch [$iterm getNet]
  respin::touch $net
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      $other setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# a free spare beside the given point, counted against the change's limit
proc respin::take {cell near} {
  set change $::respin_change
  set inst [respin::spare $cell $near]
  set used [expr {[dict exists $::respin_count $change] ? [dict get $::respin_count $change] + 1 : 1}]
  if {$used > $::respin_limit} {
    utl::error FLW 967 "respin: change $change needs more than $::respin_limit spare gates"
  }
  dict set ::respin_count $change $used
  lappend ::respin_used $inst
  return $inst
}

proc respin::mark {inst pin net} {
  if {[[$inst getMaster] isSequential]} {
    set function "!D on the rising edge of CLK (SI while SE)"
  } else {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    set function [[$cell find_liberty_port $pin] function]
  }
  odb::dbStringProperty_create $inst respin_change $::respin_change
  odb::dbStringProperty_create $inst respin_function "$pin = $function"
  utl::info FLW 969 "respin: change $::respin_change: [$inst getName] ([[$inst getMaster] getName]) drives [$net getName]"
}

# A spare gate takes the inputs (pin net ...), drives the output net (made here
# unless it exists) and takes over the loads. It is the free spare nearest to its
# loads, or to its inputs' drivers while the loads are not known yet.
# A point given as near_point takes the place of both.
proc respin::gate {cell inputs output {loads {}} {near_point {}}} {
  set block [ord::get_db_block]
  set nets {}
  foreach {pin net} $inputs {
    lappend nets $net
  }
  if {[llength $near_point]} {
    set near $near_point
  } else {
    set near [expr {[llength $loads] ? [respin::centre {} $loads] : [respin::centre $nets]}]
  }
  set inst [respin::take $cell $near]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 968 "respin: [[$inst getMaster] getName] has no pin $pin"
    }
    respin::connect $iterm $net
  }
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [[$iterm getMTerm] getName]
      respin::connect $iterm $net
    }
  }
  foreach load $loads {
    if {[string match *dbITerm* $load]} {
      respin::connect $load $net
    }
  }
  respin::mark $inst $pin $net
  return $net
}

# A spare scan flop beside the given nets' drivers and pins takes D. Its QN, which
# also feeds the next flop's scan input, is returned; SI, SE and CLK stay as built.
proc respin::flop {d near_nets {near_pins {}}} {
  set inst [respin::take SDFHx1 [respin::centre $near_nets $near_pins]]
  respin::connect [$inst findITerm D] $d
  set net [[$inst findITerm QN] getNet]
  respin::mark $inst QN $net
  return $net
}

# the functional loads of a net: inputs other than scan and clock pins
proc respin::loads {net {except {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    if {[lsearch -exact $except [$iterm getInst]] >= 0} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# the driver of a net, as an instance
proc respin::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# every instance's master, place and orientation, checked again before writing
proc respin::placement {} {
  set placement [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placement
}
set placement_before [respin::placement]

# edits, between the incremental global route's start and end
log_cmd global_route -start_incremental
source $::env(NSU_FLOW_DIR)/scripts/respin_$::env(DESIGN_NAME).tcl

if {![llength $::respin_used]} {
  utl::error FLW 970 "respin: no spare was used"
}
dict for {change count} $::respin_count {
  utl::info FLW 971 "respin: change $change uses $count spare gates"
}

# tie nets go back to dont_touch, and every touched net is routed again
foreach net $::respin_touched {
  if {[regexp {^spare_.*_tie\d+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 972 "respin: [llength $::respin_touched] nets to route again"
log_cmd global_route -end_incremental -verbose

if {[respin::placement] ne $placement_before} {
  utl::error FLW 976 "respin: an instance was added, removed, moved or resized"
}

# The detailed router rips up and moves wires next to the new ones, clock wires
# included (115 nets for 16 touched ones in the cluster). Every other net is
# therefore held for it as special wiring copied from its wire, while the wire
# itself is detached and its guides are kept in properties; respin_route.tcl
# puts both back. The path iterator gives no patches (DEF RECT), which are read
# from a DEF of the block. Pin access runs before, on regular nets: the router's
# own pass leaves the pins of special nets without an access point and then
# crashes writing them back (dbITerm::setAccessPoint). NSU_RESPIN_HOLD=0 routes
# without holding.
proc respin::hold {touched} {
  set block [ord::get_db_block]
  set def [file join $::env(RESULTS_DIR) respin_hold.def]
  write_def $def
  set patches [dict create]
  set handle [open $def]
  set in_nets 0
  set net_name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} {
      set net_name $name
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
                -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $handle
  file delete $def

  set tech [ord::get_db_tech]
  set held 0
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact $touched $net] >= 0} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    odb::dbStringProperty_create $net respin_guides $guides
    odb::dbIntProperty_create $net respin_wire [$wire getId]
    $net clearGuides
    $wire detach
    $net setSpecial
    incr held
  }
  utl::info FLW 977 "respin: $held nets held as special wiring"
}

if {![env_var_exists_and_non_empty NSU_RESPIN_HOLD] || $::env(NSU_RESPIN_HOLD)} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$arguments
  respin::hold $::respin_touched
}

orfs_write_db $::env(RESULTS_DIR)/respin_edit.odb
file copy -force $base_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $base_dir/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
utl::info FLW 975 "respin: [llength $::respin_used] spares connected, written to $::env(RESULTS_DIR)/respin_edit.odb"
