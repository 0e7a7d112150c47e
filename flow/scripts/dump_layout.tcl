# Layout of NSU_ODB as JSON in NSU_OUT, for scripts/check_layout.py
read_db $::env(NSU_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box dbu} {
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Taps, fill and decap carry no logic. ASAP7 decap cells have LEF class CORE SPACER
# like the fillers, so they are told apart by name.
proc cell_class {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  } elseif {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP"} {
    return tap
  } elseif {[string match DECAP* $name]} {
    return decap
  } elseif {[string match FILLER* $name] || $type eq "CORE_SPACER" || [string match ENDCAP* $type]} {
    return fill
  }
  return cell
}

# spares.tcl names a spare spare_GROUP_CELL_COPY or spare_GROUP_tieloCOPY
proc spare_group {name} {
  if {[regexp {^spare_([^_]+)_} $name -> group]} {
    return [json_string $group]
  }
  return null
}

set vt_names {L LVT R RVT SL SLVT SRAM SRAM}

set out [open $::env(NSU_OUT) w]
puts $out "\{"
puts $out "  \"design\": [json_string [$block getName]],"
puts $out "  \"database\": [json_string [file normalize $::env(NSU_ODB)]],"
puts $out "  \"die\": [json_box [$block getDieArea] $dbu],"
puts $out "  \"core\": [json_box [$block getCoreArea] $dbu],"

# macros
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rows [format {    {"name": %s, "master": %s, "orient": %s, "box": %s}} [json_string [$inst getName]] \
      [json_string [[$inst getMaster] getName]] [json_string [$inst getOrient]] [json_box [$inst getBBox] $dbu]]
  }
}
puts $out "  \"macros\": \[\n[join $rows ",\n"]\n  \],"

# placement blockages
set rows {}
foreach blockage [$block getBlockages] {
  lappend rows [format {    {"box": %s, "soft": %s, "max_density": %.1f}} [json_box [$blockage getBBox] $dbu] \
    [expr {[$blockage isSoft] ? "true" : "false"}] [$blockage getMaxDensity]]
}
puts $out "  \"blockages\": \[\n[join $rows ",\n"]\n  \],"

# instances
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set vt ""
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] && [dict exists $vt_names $suffix]} {
    set vt [dict get $vt_names $suffix]
  }
  lappend rows [format {    {"name": %s, "master": %s, "class": %s, "vt": %s, "spare_group": %s, "status": %s, "x": %.4f, "y": %.4f, "w": %.4f, "h": %.4f}} \
    [json_string [$inst getName]] [json_string [$master getName]] [json_string [cell_class $master]] [json_string $vt] \
    [spare_group [$inst getName]] [json_string [$inst getPlacementStatus]] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
}
puts $out "  \"instances\": \[\n[join $rows ",\n"]\n  \],"
set instance_count [llength $rows]

# Clock and reset networks for the rule on HB delay cells. The walks pass through
# buffers and inverters, taken as any standard cell with exactly one signal input
# and one signal output, so that the rule needs no list of cell names.
proc repeater {master} {
  set name [$master getName]
  if {![info exists ::repeaters($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    set ::repeaters($name) [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return $::repeaters($name)
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# nets reached from the given nets through repeaters and through cells whose master
# matches gates, as an array of net names
proc fan_out {nets gates marked_name} {
  upvar 1 $marked_name marked
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[info exists marked([$net getName])]} {
      continue
    }
    set marked([$net getName]) 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([repeater $master] || [string match $gates [$master getName]])} {
        lappend nets {*}[output_nets [$iterm getInst]]
      }
    }
  }
}

# Clock network: nets that the tree marked as clock, the nets of clock ports, and
# what they reach through repeaters and clock gates (before the tree is built).
set clock_roots {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_roots $net
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {clk} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend clock_roots [$bterm getNet]
  }
}
array set clock_nets {}
fan_out $clock_roots ICG* clock_nets

# Reset network: nets named as resets (rst_core_n, rst_core_q_n,
# u_reset_ctrl/core_reset_at_fab_n), which covers the outputs of the reset
# synchronizers and of the partitions' reset registers. Each tree is walked from its
# root, found by going back through the repeaters that drive the named net, because a
# repair buffer can sit between a synchronizer and the net that keeps the name. A
# tree rooted at an input port is left out: a partition's reset port feeds only its
# reset register, an ordinary timed path whose hold repair may use delay cells, and
# the top's reset ports reach only the synchronizers, which have no hold check.
set reset_sources {}
set reset_roots {}
foreach net [$block getNets] {
  set leaf [regsub {\\?\[[0-9]+\\?\]$} [lindex [split [$net getName] /] end] ""]
  if {[$net getSigType] in {POWER GROUND} || ![regexp {(^|_)(a?rst|reset)(_|$)} $leaf]} {
    continue
  }
  lappend reset_sources [json_string [$net getName]]
  set root $net
  for {set step 0} {$step < 64} {incr step} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![repeater [[$driver getInst] getMaster]]} {
      break
    }
    set input [input_net [$driver getInst]]
    if {$input eq "NULL"} {
      break
    }
    set root $input
  }
  if {[llength [$root getBTerms]]} {
    continue
  }
  lappend reset_roots $root
}
array set reset_nets {}
fan_out $reset_roots "" reset_nets

puts $out "  \"clock_nets\": [array size clock_nets],"
puts $out "  \"reset_nets\": [array size reset_nets],"
puts $out "  \"reset_sources\": \[[join $reset_sources ", "]\],"

# Scan links: an HB cell whose output reaches, through repeaters, only scan data
# inputs (a scan flop's SI, a partition's scan_in, a scan_out port) delays a shift
# path and nothing else. Such a cell can hang off a reset net where a reset
# synchronizer's flop is also a scan cell: on the top built from this flow,
# hold2509 sat between u_reset_ctrl/u_xcore_sync and the SI pin of the next flop
# in its chain, one load, and the reset loads saw no delay from it. The record
# says so, and the check judges such a cell as off the reset tree.
proc scan_link {net} {
  set nets [list $net]
  array set seen {}
  set loads 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        continue
      }
      if {![regexp {^scan_out} [$bterm getName]]} {
        return false
      }
      incr loads
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[repeater $master]} {
        lappend nets {*}[output_nets $inst]
      } elseif {([$master isSequential] && $pin eq "SI") || ([$master isBlock] && [regexp {^scan_in} $pin])} {
        incr loads
      } else {
        return false
      }
    }
  }
  return [expr {$loads > 0 ? "true" : "false"}]
}

# HB delay cells: the net on each side, the loads of the output net (cell pins and
# output ports), whether either net is in the clock or a reset network, and
# whether the output reaches only scan data inputs
proc json_net {net} {
  return [expr {$net eq "NULL" ? "null" : [json_string [$net getName]]}]
}

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match HB*xp67_ASAP7_75t_* [$master getName]]} {
    continue
  }
  set input [input_net $inst]
  set output [lindex [output_nets $inst] 0]
  if {$output eq ""} {
    set output NULL
  }

  set loads 0
  set clock false
  set reset false
  foreach net [list $input $output] {
    if {$net eq "NULL"} {
      continue
    }
    if {[info exists clock_nets([$net getName])]} {
      set clock true
    }
    if {[info exists reset_nets([$net getName])]} {
      set reset true
    }
  }
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$output getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        incr loads
      }
    }
  }
  set scan [expr {$output eq "NULL" ? "false" : [scan_link $output]}]
  lappend rows [format {    {"name": %s, "master": %s, "input_net": %s, "output_net": %s, "loads": %d, "clock_net": %s, "reset_tree": %s, "scan_link": %s}} \
    [json_string [$inst getName]] [json_string [$master getName]] [json_net $input] [json_net $output] $loads $clock $reset $scan]
}
puts $out "  \"hold_cells\": \[\n[join $rows ",\n"]\n  \]"
puts $out "\}"
close $out
puts "dump_layout: $instance_count instances and [llength $rows] HB cells of [$block getName] to $::env(NSU_OUT);\
  [array size clock_nets] clock nets, [array size reset_nets] reset nets from [llength $reset_sources] named reset nets"
