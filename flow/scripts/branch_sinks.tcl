# Registers left on a branch of the clock tree join the nearest leaf
#
# The tree builder hangs a register that has no neighbour within its cluster
# diameter straight on a branch net, which also drives leaf buffers and runs
# across the die. The top's spare flops sit alone in the channels, and four of
# them had 170 to 350 ps of clock slew at TT on such nets, against 60 ps. Each
# such register joins the leaf net, under the same clock net, of the nearest
# register that a leaf buffer drives. The nets that change are kept in
# ::nsu_clock_touched for a routed database's repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::nsu_clock_touched {}

proc ::clock_root_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master_name]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# a net drives clock buffers as well as registers: a branch
proc ::is_branch {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
set stray {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set root [::clock_root_of $net]
  if {$root eq ""} {
    continue
  }
  if {[::is_branch $net]} {
    lappend stray [list $inst $net [$root getName]]
  } else {
    lassign [$clock_pin getAvgXY] found x y
    lappend leaves [list $net [$root getName] $x $y]
  }
}

foreach entry $stray {
  lassign $entry inst net root_name
  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root_name} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 7141 "branch_sinks: no leaf of $root_name for [$inst getName]"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  lappend ::nsu_clock_touched $net $best
  utl::info FLW 7142 "branch_sinks: [$inst getName] from [$net getName] to leaf [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um"
}
utl::info FLW 7143 "branch_sinks: [llength $stray] registers moved from branch nets to leaves"
