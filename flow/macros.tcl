# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_left [ord::dbu_to_microns [$core xMin]]
set ::core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set ::site_width 0.054
set ::row_height 0.270
set track_margin 0.048

# Flattening keeps the hierarchy in each name, with the divider escaped
proc stored_name {name} {
  return [string map {/ \\/} $name]
}

# Return a macro's width and height in um
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst [stored_name $name]] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place a macro by its lower-left corner, relative to the core, on the site and row grid.
# place_macro then moves it up by less than a track to put its pins on the M4 tracks.
# Pins sit on the west edge, so R0 faces them west and MY faces them east.
proc place_relative {name x y orientation} {
  set x [expr {$::core_left + floor($x / $::site_width + 1e-6) * $::site_width}]
  set y [expr {$::core_bottom + floor($y / $::row_height + 1e-6) * $::row_height}]
  place_macro -macro_name [stored_name $name] -location [list $x $y] -orientation $orientation
}

# South band: round-key banks in facing pairs, pins into a channel between them.
# The channel holds both banks' 1,040 pins with their muxes, read registers and hold buffers; at 16 um the
# detailed placer could not legalize them, so it is 40 um wide.
set channel 40.0
lassign [macro_size u_rk_bank0/u_ram] bank_width bank_height
lassign [macro_size u_hk_mem/u_ram] hash_width hash_height
set west_pair [expr {$core_width / 4 - $bank_width - $channel / 2}]
place_relative u_rk_bank0/u_ram $west_pair 0 MY
place_relative u_rk_bank2/u_ram [expr {$west_pair + $bank_width + $channel}] 0 R0
set east_pair [expr {$core_width - $hash_width - 12.0 - 2 * $bank_width - $channel}]
place_relative u_rk_bank1/u_ram $east_pair 0 MY
place_relative u_rk_bank3/u_ram [expr {$east_pair + $bank_width + $channel}] 0 R0

# Hash subkeys in the south-east corner, pins toward the core
place_relative u_hk_mem/u_ram [expr {$core_width - $hash_width}] 0 R0

# Counter blocks flush on the west edge, tags flush on the east edge, pins toward the core
lassign [macro_size u_ctr_mem/u_ram] counter_width counter_height
lassign [macro_size u_tag_mem/u_ram] tag_width tag_height
place_relative u_ctr_mem/u_ram 0 0 MY
place_relative u_tag_mem/u_ram [expr {$core_width - $tag_width}] [expr {$core_height - $tag_height - $track_margin}] R0

# Lengths in the north-west corner
lassign [macro_size u_len_mem/u_ram] length_width length_height
place_relative u_len_mem/u_ram 0 [expr {$core_height - $length_height - $track_margin}] MY

# Register files flush north under the descriptor pins, facing each other
lassign [macro_size u_bucket_rf/u_ram] file_width file_height
set descriptor_middle [expr {0.333 * $core_width}]
set file_channel 12.0
place_relative u_bucket_rf/u_ram [expr {$descriptor_middle - $file_channel / 2 - $file_width}] [expr {$core_height - $file_height - $track_margin}] MY
place_relative u_tagcnt_rf/u_ram [expr {$descriptor_middle + $file_channel / 2}] [expr {$core_height - $file_height - $track_margin}] R0

# Fix the macros and keep standard cells out of a halo around each
set halo [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Fill the pin channels to 70% at most, to leave room for the memories' hold buffers
foreach {left right} [list \
    [expr {$west_pair + $bank_width}] [expr {$west_pair + $bank_width + $channel}] \
    [expr {$east_pair + $bank_width}] [expr {$east_pair + $bank_width + $channel}]] {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$::core_left + $left}]] [ord::microns_to_dbu $::core_bottom] \
    [ord::microns_to_dbu [expr {$::core_left + $right}]] [ord::microns_to_dbu [expr {$::core_bottom + $bank_height}]]]
  $blockage setMaxDensity 70
}
