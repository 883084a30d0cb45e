# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump grid, in um from the die's lower-left corner
set bump_pitch 50.0
set bump_offset 25.0
set pad_size 20.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# Mesh on the bumps. Each bump row has a VDD and a VSS strap on M8 under its pads,
# and M9 runs between the pad columns, where it cannot touch a pad of the other supply.
set strap_width 1.6
set pair_spacing 6.4
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $pair_spacing -pitch $bump_pitch \
  -offset [expr {$bump_offset - $core_bottom - $pair_spacing / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_spacing -pitch $bump_pitch \
  -offset [expr {$bump_pitch - $core_left - $pair_spacing / 2 - $strap_width}]

# Vias between the layers. The cut pitches keep V6 and V8 apart as the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories, joined from their M4 pins to the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid memories -layers {M4 M5}
