# Respin of the top, sourced by flow/scripts/respin_eco.tcl

# Change b: sticky saturation flag in bit 4 of the status record
#
# Each cluster's eco_out[0] is high in a cycle in which its requantizer clamps a
# layer-2 result; it is registered in a spare scan flop beside the cluster
# (saturate_q of the color buffer), whose QN is the inverted condition. Buffer b
# keeps a flag in a spare scan flop. The flag is cleared
# by the enable of the buffer's descriptor clock gate (a descriptor takes the
# buffer, or reset), and otherwise set by any cluster while quad_sel names the
# buffer. The flop holds the flag inverted, so that its QN is the flag:
#   D = NOT((flag OR (saturate AND quad_sel is b)) AND NOT clear)
# Synthesis folded the record's bit 4 into read_pending AND flush_data[4] at the
# beat register. It becomes flush_data[4] while the flush reads the buffer, and
# the flag of flush_sel's buffer otherwise:
#   D = (read_pending AND flush_data[4]) OR (NOT read_pending AND flag)
set ::respin_change b
set block [ord::get_db_block]

# Scan links of the top with less than NSU_RESPIN_SCAN_HOLD_PS (8) of hold slack at
# the fast corner in the base stepping's timing, listed before the edit. The top's
# respin routes every signal net again from its guides (flow/respin.mk), which
# moves their wires: respin-top-7 left u_distribution/gf_data[77] QN to
# wb_col[79]/SI, +3.6 ps in the base, at +0.3 ps in sign-off's timing and -0.7 ps
# in the flat timing of all levels. Each such link gets a spare buffer beside its
# scan input at the end of this script, so that the change's own spares are taken
# as before. The buffer is counted with change b, whose route it repairs.
set scan_hold_ps [expr {[info exists ::env(NSU_RESPIN_SCAN_HOLD_PS)] ? $::env(NSU_RESPIN_SCAN_HOLD_PS) : 8.0}]
set thin_scan_inputs {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $scan_hold_ps] {
  set pin [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *dbITerm* $iterm] || [[$iterm getMTerm] getName] ne "SI"} {
    continue
  }
  lappend thin_scan_inputs $iterm
  utl::info FLW 973 "respin: scan input [get_full_name $pin] has [format %.1f [get_property $path slack]] ps of hold at fast in the base"
}

# the clusters' clamp conditions
set saturate {}
foreach name {nw ne sw se} {
  set cluster [$block findInst u_cluster_$name]
  if {$cluster eq "NULL"} {
    utl::error FLW 985 "respin: no instance u_cluster_$name"
  }
  set pin [$cluster findITerm {eco_out[0]}]
  if {$pin eq "NULL"} {
    utl::error FLW 986 "respin: u_cluster_$name has no pin eco_out\[0\]"
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block respin_saturate_$name]
    respin::connect $pin $net
  }
  lappend saturate $net
}
# Repeaters. The clusters' pins face the central channel, 100 to 250 um from the
# color buffer in the east region. Built as one OR tree between the clusters, the
# flag's path left the NW cluster's eco_out[0] driving 44.7 fF and reached the
# flag flop 145.2 ps late at SS, and the tree's gate beside the buffer select
# drew a 24 fF stub from quad_sel's register that put its SRAM address paths
# 130 ps late (first sign-off run of this respin). Each cluster's signal
# therefore runs to the quad_sel register through spare buffers taken about
# every NSU_RESPIN_REPEAT_UM (60) along the straight line, and the OR tree and
# the flags are built beside that register.
proc respin::repeat {net target name} {
  set block [ord::get_db_block]
  set step [expr {(([info exists ::env(NSU_RESPIN_REPEAT_UM)] ? $::env(NSU_RESPIN_REPEAT_UM) : 60.0)) * [$block getDbUnitsPerMicron]}]
  lassign [respin::centre [list $net]] x0 y0
  lassign $target x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(floor($distance / $step))}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set point [list [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
    set inst [respin::take BUFx2 $point]
    respin::connect [$inst findITerm A] $net
    set net [odb::dbNet_create $block ${name}_$index]
    respin::connect [$inst findITerm Y] $net
    respin::mark $inst Y $net
  }
  utl::info FLW 988 "respin: $name: $count spare buffers over [format %.0f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um"
  return $net
}
# The clusters' conditions leave them about 740 ps after the clock edge at SS,
# and unregistered, the flag's path over the top ended 84.9 ps late at SS even in
# its third placement (third sign-off run of this respin); the patched RTL
# therefore registers each one (saturate_q), in a spare flop beside the
# cluster's pin, whose QN runs on through the spare buffers.
set target [respin::location [respin::instance {^u_color_buffer/quad_sel\$}]]
set repeated {}
foreach name {nw ne sw se} net $saturate {
  set saturate_n [respin::flop $net [list $net]]
  lappend repeated [respin::repeat $saturate_n $target respin_saturate_${name}_rep]
}
lassign $repeated nw_n ne_n sw_n se_n
set north [respin::gate NAND2x1 [list A $nw_n B $ne_n] respin_saturate_north]
set south [respin::gate NAND2x1 [list A $sw_n B $se_n] respin_saturate_south]
set any_n [respin::gate NOR2x1 [list A $north B $south] respin_saturate_n]

# buffer selects and clears
set quad_one_n [respin::register {^u_color_buffer/quad_sel\$} inverted]
set quad_one [respin::register {^u_color_buffer/quad_sel\$}]
set flush_one_n [respin::register {^u_color_buffer/flush_sel\$} inverted]
set flush_one [respin::register {^u_color_buffer/flush_sel\$}]
set clear_n {}
foreach buffer {0 1} {
  set gate [respin::instance "^u_color_buffer/g_buffer\\\\?\\\[$buffer\\\\?\\\]\\.u_descriptor_gate/u_icg\$"]
  set enable [[$gate findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    utl::error FLW 987 "respin: no net on [$gate getName]/ENA"
  }
  lappend clear_n [respin::tap $enable inverted]
}

# flags
set flags {}
# The flag flop is taken first, beside the buffer select's copy and the clear, and
# the NOR2 that sets it beside the flop: placed between the tree and the select,
# the NOR2s sat 30 to 35 um from their flops with slews up to 366 ps at SS.
foreach buffer {0 1} here_n [list $quad_one $quad_one_n] {
  set flag_d [odb::dbNet_create $block respin_flag_${buffer}_d]
  set flag [respin::flop $flag_d [list $here_n [lindex $clear_n $buffer]]]
  set flop_at [respin::location [lindex [$flag_d getITerms] 0]]
  set here [respin::gate NOR2x1 [list A $any_n B $here_n] respin_saturate_$buffer {} $flop_at]
  respin::gate OAI21x1 [list A1 $flag A2 $here B [lindex $clear_n $buffer]] respin_flag_${buffer}_d [$flag_d getITerms]
  lappend flags $flag
}
lassign $flags flag_zero flag_one

# record bit 4 at the beat register
set beat [respin::instance {^u_flush/w_data\\?\[4\\?\]\$}]
set beat_d [$beat findITerm D]
set read_and_data [$beat_d getNet]
set read_pending [respin::register {^u_flush/read_pending\$}]
set flag_n [respin::gate AOI22x1 [list A1 $flag_one A2 $flush_one B1 $flag_zero B2 $flush_one_n] respin_record_flag_n]
set record_flag [respin::gate NOR2x1 [list A $read_pending B $flag_n] respin_record_flag]
set bit_n [respin::gate NOR2x1 [list A $read_and_data B $record_flag] respin_record_bit_n]
respin::gate INVx1 [list A $bit_n] respin_record_bit [list $beat_d]

# the thin scan links listed above: a spare buffer beside each scan input
set index 0
foreach iterm $thin_scan_inputs {
  incr index
  set link [$iterm getNet]
  set inst [respin::take BUFx2 [respin::location $iterm]]
  respin::connect [$inst findITerm A] $link
  set net [odb::dbNet_create $block respin_scan_hold_$index]
  respin::connect [$inst findITerm Y] $net
  respin::connect $iterm $net
  respin::mark $inst Y $net
}
utl::info FLW 974 "respin: $index scan links buffered for hold"
