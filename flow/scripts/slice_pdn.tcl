# Slice power grid: M1/M2 rails, M5 straps over the logic, the RAM channels and the RAMs, M6 straps and pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set track [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]

# RAMs of the first column group, west to east
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend rams [list [$inst getBBox] $inst]
  }
}
set rams [lsort -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $rams]
if {[llength $rams] != 8} {
  utl::error FLW 920 "Expected 8 accumulator RAMs for the power grid, found [llength $rams]."
}
set west_ram [lindex $rams 0 0]
set east_ram [lindex $rams 1 0]
set channel_centre [expr {([$west_ram xMax] + [$east_ram xMin]) / 2.0 / $dbu}]
set ram_width [expr {double([$west_ram getDX]) / $dbu}]

# Core M5 straps
# Six pairs a column group, on whole M5 tracks, put two pairs in every RAM channel, one near
# each end. The channel cells draw their current along 18 nm rails, so a cell a few um from
# the nearest strap sees several mV.
set strap_width 0.216
set strap_spacing 0.072
set group_width [expr {$core_width / 4}]
set strap_pitch [expr {round($group_width / 6 / $track) * $track}]
set first_strap [expr {$channel_centre - $strap_pitch / 2 - ($strap_width + $strap_spacing) / 2}]
set strap_offset [expr {fmod($first_strap - $core_x, $strap_pitch)}]
set strap_offset [expr {round(($core_x + $strap_offset) / $track) * $track - $core_x}]

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RAM straps
# Each RAM draws about 12 mA in the sustained window. Five pairs of its own, centred over it,
# replace the one or two core pairs that crossed it, and stay 0.73 um clear of the pin edge.
set ram_pairs 5
set ram_pitch 1.6
set ram_offset [expr {($ram_width - ($ram_pairs - 1) * $ram_pitch - 2 * $strap_width - $strap_spacing) / 2 \
  + $strap_width / 2}]

define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid rams -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $ram_pitch -offset $ram_offset

add_pdn_connect -grid rams -layers {M5 M6}

puts [format "Slice grid: core M5 pairs at %.3f um from offset %.3f, RAM pairs at %.3f from %.3f" \
  $strap_pitch $strap_offset $ram_pitch $ram_offset]
