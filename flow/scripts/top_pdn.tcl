# Top power grid: M1/M2 rails, M7 straps over the slices, M8 and M9 from the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M9 pairs sit 25 um apart, so every bump of the 50 um checkerboard has a strap of its own net under its pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pair_gap 4.0
set m9_width 1.6
set m9_offset [expr {$::env(BUMP_PITCH_UM) / 2.0 - $core_x - $pair_gap / 2 - 1.5 * $m9_width}]
while {$m9_offset < 0} {
  set m9_offset [expr {$m9_offset + $::env(BUMP_PITCH_UM) / 2.0}]
}

# Standard cells and the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $pair_gap -pitch [expr {$::env(BUMP_PITCH_UM) / 2.0}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells gme_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# Run RAMs: M5 straps over their M4 rails, then M6 and M7 straps of their own up to the M8
# straps, since the core M7 stops at the halo. A direct M5 to M8 stack left 1.6 um tall M6
# landings, over the deck's 640 nm.
define_pdn_grid -name run_rams -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid run_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid run_rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid run_rams -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_connect -grid run_rams -layers {M4 M5}
add_pdn_connect -grid run_rams -layers {M5 M6}
add_pdn_connect -grid run_rams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid run_rams -layers {M7 M8}
