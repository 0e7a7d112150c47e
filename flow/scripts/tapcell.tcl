# Taps and end caps
#
# ASAP7 needs a tap within 30 um of every cell along both of its wells. Taps every
# 25 um in a checkerboard, with a tap as the end cap of every row segment, keep
# short rows beside macros and the keep-out covered too.

# rows are cut around macros by tapcell, but not around hard placement blockages
# (the top's keep-out): split those rows here, so that no tap lands inside one
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
        [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set left_sites [expr {([$box xMin] - [$row_box xMin]) / $site_width}]
    set right_x [expr {[$row_box xMin] + int(ceil(double([$box xMax] - [$row_box xMin]) / $site_width)) * $site_width}]
    set right_sites [expr {([$row_box xMax] - $right_x) / $site_width}]
    set row_x [$row_box xMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
