source flow/open.tcl
load_checkpoint floorplan

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# the platform gives M8 and M9 no resistance, which stops any drop analysis of this grid;
# these are the values of its extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# the M6 straps repeat eight times a lane, one pair on each lane boundary in the middle of the
# tile channel, so that none grazes a tile's edge or crosses a pin group
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile"} {
    lappend centres [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  }
}
set centres [lsort -integer $centres]
set lane_pitch [ord::dbu_to_microns [expr {[lindex $centres 1] - [lindex $centres 0]}]]
set strap_pitch [expr {$lane_pitch / 8}]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set boundary [expr {[ord::dbu_to_microns [lindex $centres 0]] - $lane_pitch / 2 - $core_bottom}]
set strap_offset [expr {fmod(fmod($boundary, $strap_pitch) + $strap_pitch, $strap_pitch) - 0.34}]
if {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $strap_pitch}]
}

# core grid: rails on M1 and M2, straps on M5 and M6 beside the macros, M7 to M9 over everything,
# M7 at a wide pitch, and dense M7 over the tiles, whose drop adds to their own
# the channel beside the tiles' clock pins draws about twice the mean power density, so M5 runs
# at a 2.7 um pitch in place of 5.4 (2.23% to 1.59% drop on run 3's placement)
define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 16.2 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck wants 45 nm between V6 cuts where pdngen leaves 34, and wider V8 pitches than its default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tables: M5 straps across their M4 rails
define_pdn_grid -name tables -macro -cells fakeram7_256x256 -grid_over_boundary -halo {0.25 0.25 0.25 0.25}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

# noise table: its 4 mW is drawn through a small area, so it gets its own straps up to M7,
# which the M8 straps of the core grid cross
define_pdn_grid -name noise_table -macro -cells fakeregfile_32x46 -grid_over_boundary -halo {0.25 0.25 0.25 0.25}
add_pdn_stripe -grid noise_table -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid noise_table -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.4
add_pdn_stripe -grid noise_table -layer M7 -width 0.544 -spacing 0.544 -pitch 2.8 -offset 0.3
add_pdn_connect -grid noise_table -layers {M4 M5}
add_pdn_connect -grid noise_table -layers {M5 M6}
add_pdn_connect -grid noise_table -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid noise_table -layers {M7 M8}

# tiles: their M6 straps are pins, joined from M7 straps over the tiles alone at a third of the core
# grid's M7 pitch, which leaves M7 over the channel and the tables to the channel's vertical signals
define_pdn_grid -name tiles -macro -cells sdm_tile -grid_over_boundary -halo {0.25 0.25 0.25 0.25}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen

check_supplies
save_checkpoint pdn
