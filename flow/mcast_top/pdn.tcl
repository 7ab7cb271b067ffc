source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7

# M8 and M9 run in pairs at an eighth of the bump pitch, so that each bump, of
# either net, has two straps of its own net under its pad. The straps stay at
# 1.6 um, under the width that needs two cuts a via. The thin M9 carries the
# drop, so the pairs are as dense as their spacing allows.
lassign [bump_array [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] bump_x0 bump_y0
set pair_x [expr {fmod([strap_centre $bump_x0 VSS] - $strap_width / 2 - $core_left, $pair_pitch)}]
set pair_y [expr {fmod([strap_centre $bump_y0 VSS] - $strap_width / 2 - $core_bottom, $pair_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch -offset $pair_y
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch -offset $pair_x

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cuts of the stock V6 arrays stand closer than the deck's V6 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Wider V8 arrays fail the GDS wire check at their default pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles bring their own M5 and M6 grid with pins on M6; the top lands its
# M7 straps on those pins. The halo clears the channels between tiles of M5 and
# M6, whose stubs ended too close to the tiles' M6 obstruction.
define_pdn_grid -name tiles -macro -cells mcast_tile -halo {3.3 1.08 3.3 1.08} -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS, UPRIGHT
# Supply stripes on M4 run across the macro. The macro grid lays its own M5
# straps over every macro, a bitmap being too narrow to be sure of a pair
# from the core grid, and keeps them clear of the pin edge.
define_pdn_grid -name srams_upright -macro -cells fakeram.* -orient {R0 MX MY R180} \
    -halo 1.08 -voltage_domains CORE
add_pdn_stripe -grid srams_upright -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 1.2
add_pdn_connect -grid srams_upright -layers {M4 M5}
add_pdn_connect -grid srams_upright -layers {M5 M6}

# SRAMS, TURNED
# Turned, the M4 stripes run upright like M5, so M5 straps are laid along
# every second pair of stripes and joined to them over their whole length.
# The macros are placed so that the stripes lie on M5 tracks.
define_pdn_grid -name srams_turned -macro -cells fakeram.* -orient {R90 R270 MXR90 MYR90} \
    -halo 0 -voltage_domains CORE
add_pdn_stripe -grid srams_turned -layer M5 -width 0.12 -spacing 0.264 -pitch 1.536 -offset 0 -snap_to_grid
add_pdn_connect -grid srams_turned -layers {M4 M5}
add_pdn_connect -grid srams_turned -layers {M5 M6}
