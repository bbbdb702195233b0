# Taps, end caps and the macro keep-outs

# Rows are cut around every macro by the halo, and rows left narrower than
# 14 um are dropped, because the tap pattern would leave them without a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# The same halo as a placement blockage, so that the global placer leaves
# the pin channels free and legalization has nothing to move out of them
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo_x)}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {min([$core yMax], [$box yMax] + $halo_y)}]
}

# Half the sites of the north-west strip
#
# The TLP receive capture logic and its clock buffers gather beyond the last
# bump row, west of the north SRAM row, at two to three times the average
# power density, while the rows just south of them stay nearly empty
# (pass6-160). Their current runs north along M9 from the pads of that row,
# so a partial blockage over the strip spreads them south, nearer the pads.
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set bump_row [expr {$::env(BUMP_ORIGIN_UM) + $::env(BUMP_PITCH_UM) * \
  floor(($die_height - $::env(BUMP_ORIGIN_UM) - $::env(BUMP_PAD_UM) / 2.0) / $::env(BUMP_PITCH_UM))}]
set strip_east [ord::dbu_to_microns [$core xMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pattern $::env(MACRO_ROW_NORTH) {
    if {[string match $pattern [$inst getName]]} {
      set strip_east [expr {min($strip_east, [ord::dbu_to_microns [[$inst getBBox] xMin]] - $::env(MACRO_ROWS_HALO_X))}]
    }
  }
}
#
# Every other row of the strip is blocked outright, between its taps and end
# caps. A partial blockage (-max_density 50) spread the cells in global
# placement, but the detailed placer took it as a full one and could not place
# 1,095 of the write path's registers within its reach (DPL-0036, first try of
# pass7-160), and a blockage over a whole row covers its taps (DPL-0033).
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set strip_rows 0
set strip_x2 [ord::microns_to_dbu $strip_east]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [ord::dbu_to_microns [$box yMin]]
  set x1 [$box xMin]
  set x2 [expr {min([$box xMax], $strip_x2)}]
  if {$row_y < $bump_row || $x2 <= $x1 || round(($row_y - $bump_row) / 0.27) % 2 == 0} {
    continue
  }
  set spans {}
  if {[dict exists $fixed_spans [$box yMin]]} {
    set spans [lsort -integer -index 0 [dict get $fixed_spans [$box yMin]]]
  }
  foreach span [concat $spans [list [list $x2 $x2]]] {
    lassign $span span_x1 span_x2
    set gap_x2 [expr {min($span_x1, $x2)}]
    if {$gap_x2 > $x1} {
      create_blockage -region [list [ord::dbu_to_microns $x1] $row_y [ord::dbu_to_microns $gap_x2] \
        [ord::dbu_to_microns [$box yMax]]]
    }
    set x1 [expr {max($x1, $span_x2)}]
  }
  incr strip_rows
}
utl::info FLW 913 [format "tapcell: north-west strip x < %.2f um, y > %.2f um, %d rows blocked to halve its sites" \
  $strip_east $bump_row $strip_rows]
