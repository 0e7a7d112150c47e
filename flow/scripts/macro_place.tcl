# Macro placement from the floorplan's numbers; macros are found by name and master
source $::env(NSU_FLOORPLAN)

set block [ord::get_db_block]
lassign $::fp_core core_x0 core_y0 core_x1 core_y1

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro_place: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

switch $::env(DESIGN_NAME) {
  nsu_cluster -
  nsu_feed {
    # SRAMs at the core's south-west and south-east corners, never rotated (their M4
    # pins stay horizontal); the western one is mirrored so that both face the logic
    # between them, and the partition's bus pins stay clear above them
    foreach entry $::fp_macros {
      lassign $entry pattern orient edge
      set inst [find_macro $block $pattern]
      lassign [macro_size $inst] width height
      if {$edge eq "west"} {
        set x $core_x0
      } else {
        set x [expr {$core_x1 - $width}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient
    }
  }
  conure_nsu {
    # partitions on the plan: the 2x2 cluster block around the middle column, mirrored
    # so that every cluster's bus pins face the horizontal channel, and the feed south
    foreach entry $::fp_blocks {
      lassign $entry name x y orient
      set inst [find_macro $block $name]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }

    # color buffer SRAMs at the east edge, north-east and south-east, pins facing west
    set inst [find_macro $block u_color_0/*]
    lassign [macro_size $inst] width height
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x1 - $width}] [expr {$core_y1 - $height}]] -orientation R0
    set inst [find_macro $block u_color_1/*]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x1 - $width}] $core_y0] -orientation R0

    # keep-out for the thermal sensor and process monitor: no cell, and no wire up to M7
    lassign $::fp_keepout x0 y0 x1 y1
    set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    set blockage [odb::dbBlockage_create $block {*}$box]
    set tech [[ord::get_db] getTech]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
    }
  }
}

# fixed, so that the macro placer that ORFS runs next leaves them where they are
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
