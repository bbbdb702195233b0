# Power grid: M1/M2 rails, M8/M9 straps, via stacks to the rails and SRAM pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set pitch $::env(STRAP_PITCH_UM)

# M7 channels for the top's mesh wiring

# Vertical routing blockages centred between the strap columns, so that no
# via stack lands in them. Their width is rounded up to whole M7 tracks so
# that together they hold at least the required share of the tracks.
#
# The last channel keeps a whole strap pitch of die east of its centre. With
# a channel at the east edge, pass4-160's rails ran 9.6 um beyond the last
# stack and its east cells dropped 20 mV with every layer above M2 ideal.
# The strip now holds a stacked pair of its own.
set m7 [$tech findLayer M7]
set m7_pitch [ord::dbu_to_microns [$m7 getPitchX]]
set tracks_total [expr {$die_width / $m7_pitch}]
set channel_count [expr {int(floor(($die_width - $pitch / 2) / $pitch))}]
while {1} {
  set channel_tracks [expr {int(ceil($tracks_total * $::env(M7_CHANNEL_SHARE) / $channel_count))}]
  set channel_width [expr {$channel_tracks * $m7_pitch}]
  if {($channel_count - 0.5) * $pitch + $channel_width / 2 <= $die_width - $pitch / 2} {
    break
  }
  incr channel_count -1
}
for {set k 0} {$k < $channel_count} {incr k} {
  set center [expr {($k + 0.5) * $pitch}]
  set x1 [ord::microns_to_dbu [expr {$center - $channel_width / 2}]]
  set x2 [ord::microns_to_dbu [expr {$center + $channel_width / 2}]]
  odb::dbObstruction_create $block $m7 $x1 [$die yMin] $x2 [$die yMax]
}
utl::info FLW 920 [format "pdn: %d M7 channels of %d tracks (%.3f um) at a %.1f um pitch" \
  $channel_count $channel_tracks $channel_width $pitch]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M8 runs parallel to the rails, so an M8 strap over a rail would sit in the
# path of the other net's stacks. Each strap lies in the gap between two
# rails instead, clear of the 0.04 um stack pads on either side, and joins
# the M9 straps only. VSS rails start at the core's bottom edge, VDD rails
# 0.27 um above.
set rail_gap [expr {0.27 - 0.04 - 2 * 0.04}]
add_pdn_stripe -grid core -layer M8 -width $rail_gap -spacing [expr {0.27 - $rail_gap}] \
  -pitch 0.54 -offset 0.135 -starts_with GROUND

# M9 straps come in VDD/VSS pairs, two pairs to a column at multiples of the
# strap pitch in die coordinates, so each 16 um bump pad of the 50 um grid has
# straps of both nets under it. The offset is that of the first strap's
# centre from the core's corner.
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
foreach center {-6.0 2.0} {
  set offset [expr {$center - $core_left}]
  while {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  add_pdn_stripe -grid core -layer M9 -width $::env(STRAP_WIDTH_UM) \
    -spacing $::env(STRAP_PAIR_SPACING_UM) -pitch $pitch -offset $offset -starts_with POWER
}

# One more pair over each M7 channel. No stack may pass the channel, so these
# straps reach the rails and SRAMs through M8 only.
set channel_spacing 1.0
set offset [expr {$pitch / 2 - ($::env(STRAP_WIDTH_UM) + $channel_spacing) / 2 - $core_left}]
add_pdn_stripe -grid core -layer M9 -width $::env(STRAP_WIDTH_UM) \
  -spacing $channel_spacing -pitch $pitch -offset $offset -starts_with POWER

# The M1 and M2 rails are joined by one cut every 0.54 um. Filled at the minimum pitch, the
# rails carried 5.3 million V1 cuts, and the detailed router, which holds the shapes around each
# of up to 1,024 finished tiles in memory until the whole batch ends, needed 47.4 GB in pass6-160.
# At 0.54 um the current still shares between the two rails within about 0.3 um.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
# Each stack from an M2 rail to an M9 strap is held to two cut columns. At the strap's full width
# (1.6 um) the stacks, one every 0.54 um along each strap, closed whole columns of M3 to M7 under
# every strap, and the detailed route of pass1-160 ended its second iteration with 23,260 shorts
# on M3. Two columns a stack still give far more cuts in parallel than the rails can feed.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: stacks from M9 to the M4 supply pins
#
# Two cut columns here too. Stacks as wide as the strap left M7 pads 1.536 um wide where the deck
# allows 0.64 (M7.W.2), and where a strap overhangs an SRAM's edge the M5 pad came out at an even
# multiple of the minimum width (M5.W.3), both in pass3-160's GDS.
#
# M8 over the macros is drawn after pdngen, since with M8 straps in this grid
# pdngen drew no stack from M4 to M9 at all.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo {0 0 0 0} -grid_over_pg_pins
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2
