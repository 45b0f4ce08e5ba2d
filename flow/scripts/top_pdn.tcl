# Top power grid: M1/M2 rails, M7 straps, M8 and M9 meshes under the bump array

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set bump_pitch $::env(BUMP_PITCH_UM)

# Midpoint of the slice's M6 supply pins
set midpoints {}
foreach mterm [[[ord::get_db] findMaster gme_slice] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend midpoints [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set midpoints [lsort -unique -real $midpoints]
set pin_midpoint [lindex $midpoints 0]
set midpoint_step 0.0
if {[llength $midpoints] > 1} {
  set midpoint_step [expr {[lindex $midpoints 1] - $pin_midpoint}]
  for {set index 1} {$index < [llength $midpoints]} {incr index} {
    set step [expr {[lindex $midpoints $index] - [lindex $midpoints [expr {$index - 1}]]}]
    if {abs($step - $midpoint_step) > 0.002} {
      utl::error FLW 940 "The slice's M6 supply pin shapes are not evenly spaced: [join $midpoints { }]."
    }
  }
}

# M8 and M9 meshes
# Eight pairs a bump pitch, VSS first, so that every bump sits between a VSS and a VDD strap and
# has three straps of its own net under its 16 um pad. The straps are the deck's widest (2.0 um),
# and the gap clears its 1.0 um spacing of wide M8 and M9.
set mesh_width 2.0
set mesh_pitch [expr {$bump_pitch / 8.0}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset [expr {fmod($bump_pitch / 2.0 - $mesh_pitch / 4 - $core_x, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_pitch / 2.0 - $mesh_pitch / 4 - $core_y, $mesh_pitch)}]

# Slice M7
# The IR solver ties a hardened block's current to the midpoint of each of its supply pins. A VDD
# strap and a VSS strap therefore straddle the slices' pin midpoint, 48 nm either side of it.
set m7_width 0.544
set slice_m7_spacing 0.096
set slice_m7_pitch 2.56
# With one pin shape over each column group, the pitch is the nearest that puts a pair
# around every shape's midpoint
if {$midpoint_step > 0} {
  set slice_m7_pitch [expr {$midpoint_step / round($midpoint_step / $slice_m7_pitch)}]
}
set slice_m7_offset [expr {fmod($pin_midpoint - ($m7_width + $slice_m7_spacing) / 2, $slice_m7_pitch)}]

# Standard cells and the whole core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.512 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# V6 cuts at 78 nm along the M6 pins, the deck's 45 nm spacing, give 21 cuts a crossing.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells gme_slice -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $slice_m7_spacing -pitch $slice_m7_pitch \
  -offset $slice_m7_offset -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# Run RAMs: M5 straps over their M4 rails, then M6 and M7 straps of their own up to the M8
# mesh, since the core M7 stops at the halo. A direct M5 to M8 stack left 1.6 um tall M6
# landings, over the deck's 640 nm.
define_pdn_grid -name run_rams -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid run_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid run_rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid run_rams -layer M7 -width $m7_width -spacing 0.512 -pitch 5.4 -offset 2.0
add_pdn_connect -grid run_rams -layers {M5 M6}
add_pdn_connect -grid run_rams -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid run_rams -layers {M7 M8}

puts [format "Top grid: M8 and M9 pairs at %.3f um, slice M7 pairs at %.3f um around the pin midpoint %.3f" \
  $mesh_pitch $slice_m7_pitch $pin_midpoint]
