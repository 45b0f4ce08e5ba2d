# Floorplan and scan check of a placed level against its settings

proc read_settings {path} {
  set settings [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Net that drives this one through buffers only
proc root_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Sink pins of a net, through any buffers
proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[sink_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc bit_of {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} { return $bit }
  return -1
}

set failures 0
set settings [read_settings $::env(FLOORPLAN_SETTINGS)]
set required {DESIGN_NAME MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V MACRO_HALO_UM SCAN_ENABLE_NET SCAN_CHAINS}
if {[dict exists $settings DESIGN_NAME] && [dict get $settings DESIGN_NAME] eq "gme_slice"} {
  lappend required TARGET_UTILIZATION RAM_CHANNEL_UM ROUTE_GROWTH
}
foreach name $required {
  if {![dict exists $settings $name]} {
    fail "settings: $name is missing from $::env(FLOORPLAN_SETTINGS)"
  }
}
if {$failures} { exit 1 }

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {$design ne [dict get $settings DESIGN_NAME]} {
  fail "settings are for [dict get $settings DESIGN_NAME], the database holds $design"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers: the slice routes up to M6, the top up to M7
set top_layer [dict get {gme_slice M6 gme_top M7} $design]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "routing: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], $design routes up to $top_layer"
}
foreach name {IO_PLACER_H IO_PLACER_V} {
  set layer [$tech findLayer [dict get $settings $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    fail "routing: $name [dict get $settings $name] lies above $top_layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "routing: net [$net getName] has a wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Utilization: cells, taps and macros over the core. The target holds for the routed
# level, so a placed level is judged with the growth of its cells up to routing.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} { continue }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} { continue }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set growth [expr {$routed || ![dict exists $settings ROUTE_GROWTH] ? 1.0 : [dict get $settings ROUTE_GROWTH]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area * $growth + $macro_area) / $core_area}]
if {$design eq "gme_slice"} {
  if {[dict get $settings TARGET_UTILIZATION] != 54} {
    fail "utilization: TARGET_UTILIZATION is [dict get $settings TARGET_UTILIZATION], the slice target is 54"
  }
  if {abs($utilization - 54.0) > 2.0} {
    fail [format "utilization: %.1f%% is outside 54 +-2%%" $utilization]
  }
}
puts [format "utilization %.1f%% (%.0f um2 of cells at %.3f times, %.0f of macros, %.0f of core)" \
  $utilization $cell_area $growth $macro_area $core_area]

# Macros: orientation, keep-out rows and cells
set halo [dict get $settings MACRO_HALO_UM]
if {$halo < 1.0} {
  fail "keep-out: MACRO_HALO_UM $halo is under 1 um"
}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "macro [$inst getName] is $orientation, only R0 and MY are allowed"
  }
}
# Slice RAMs: on the south core edge, in pairs whose pin edges face one channel
if {$design eq "gme_slice"} {
  set channel [expr {round([dict get $settings RAM_CHANNEL_UM] * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} {
      fail "macro [$inst getName] is not on the south core edge"
    }
    set facing 0
    foreach other $macros {
      set gap [expr {[$inst getOrient] eq "MY" ? [[$other getBBox] xMin] - [$box xMax] : [$box xMin] - [[$other getBBox] xMax]}]
      if {[$other getOrient] ne [$inst getOrient] && abs($gap - $channel) <= $dbu / 2} { set facing 1 }
    }
    if {!$facing} {
      fail "macro [$inst getName] does not face a [dict get $settings RAM_CHANNEL_UM] um channel"
    }
  }
}

if {$design eq "gme_top"} {
  set slices [lsort -integer -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "gme_slice"} { continue }
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]]
  if {[llength $slices] != 4} {
    fail "slices: [llength $slices] placed, 4 expected"
  }
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set gap [um [expr {[lindex $slices $index 0] - [lindex $slices [expr {$index - 1}] 1]}]]
    if {$gap > 12.0} {
      fail [format "slices: channel %d is %.2f um wide, at most 12 um" $index $gap]
    }
  }
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu + 1}] [expr {[$box yMin] - $halo_dbu + 1}] \
    [expr {[$box xMax] + $halo_dbu - 1}] [expr {[$box yMax] + $halo_dbu - 1}] [$inst getName]]
}
proc overlaps {box keepout} {
  lassign $box x0 y0 x1 y1
  lassign $keepout a0 b0 a1 b1
  expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
      fail "keep-out: row [$row getName] enters the keep-out of [lindex $keepout 4]"
    }
  }
}
# Cells are judged once legalized, since global placement spreads them over the keep-outs.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} { continue }
  if {![dict exists $rows [[$inst getBBox] yMin]]} { incr off_rows }
}
set intruders 0
foreach inst [$block getInsts] {
  if {$off_rows || [[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    if {[overlaps [list $cx $cy [expr {$cx + 1}] [expr {$cy + 1}]] $keepout]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "keep-out: $intruders cells sit inside a macro keep-out"
}
if {$off_rows} {
  puts "note: $off_rows cells are not legalized yet, so only the rows are held to the keep-outs"
}

# Pins: side and layer of every port
proc pin_place {bterm} {
  global die
  set best ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      return [list $side $x $y [[$box getTechLayer] getName]]
    }
  }
  return ""
}

set rules {}
if {$design eq "gme_slice"} {
  set rules {
    {bcast_*      north {M5}}
    {drain_*      south {M5}}
    {clk          south {M5}}
    {rst_n        west  {M4 M6}}
    {test_mode    west  {M4 M6}}
    {scan_en      west  {M4 M6}}
    {slice_id*    west  {M4 M6}}
    {scan_in*     west  {M4 M6}}
    {scan_out*    east  {M4 M6}}
  }
} else {
  set rules {
    {idx_*        north {M5 M7}}
    {grad_*       north {M5 M7}}
    {drain_*      south {M5 M7}}
    {ahb_*        west  {M4 M6}}
    {fab_clk      west  {M4 M6}}
    {fab_rst_n    west  {M4 M6}}
    {scan_in*     west  {M4 M6}}
    {test_mode    west  {M4 M6}}
    {scan_en      west  {M4 M6}}
    {scan_out*    east  {M4 M6}}
    {scan_ph0_out east  {M4 M6}}
    {core_clk     south {M5 M7}}
    {test_clk     south {M5 M7}}
    {core_rst_n   south {M5 M7}}
  }
}
set places [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pin $name is not placed"
    continue
  }
  dict set places $name $place
  lassign $place side x y layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne [dict get {gme_slice M6 gme_top M9} $design]} {
      fail "pin $name: supply pin on $layer"
    }
    continue
  }
  set matched 0
  foreach rule $rules {
    lassign $rule pattern want_side want_layers
    if {![string match $pattern [string map {\\ ""} $name]]} { continue }
    set matched 1
    if {$side ne $want_side} {
      fail "pin $name is on the $side edge, it belongs on the $want_side edge"
    }
    if {$layer ni $want_layers} {
      fail "pin $name is on $layer, it belongs on [join $want_layers { or }]"
    }
    break
  }
  if {!$matched} {
    fail "pin $name has no side rule"
  }
}

puts "pins: [dict size $places] placed, [llength $macros] macros, orientation and keep-outs checked"

# Slice pins: each broadcast bit between the lanes that read it, drain bits in their RAM channel
if {$design eq "gme_slice"} {
  set core_x [um [$core xMin]]
  set lane_pitch [expr {[um [$core dx]] / 8}]
  set group_width [expr {[um [$core dx]] / 4}]
  set strays 0
  dict for {name place} $places {
    set x [um [lindex $place 1]]
    set bit [bit_of $name]
    if {[string match bcast_data* $name]} {
      set lanes [list [expr {($bit % 128) / 16}] [expr {($bit % 256) / 32}]]
      set west [expr {$core_x + ([tcl::mathfunc::min {*}$lanes] + 0.25) * $lane_pitch}]
      set east [expr {$core_x + ([tcl::mathfunc::max {*}$lanes] + 0.75) * $lane_pitch}]
    } elseif {[string match drain_rsp_data* $name]} {
      set centre [expr {$core_x + ($bit / 64 + 0.5) * $group_width}]
      set half [expr {[dict get $settings RAM_CHANNEL_UM] / 2}]
      set west [expr {$centre - $half}]
      set east [expr {$centre + $half}]
    } else {
      continue
    }
    if {$x < $west || $x > $east} {
      incr strays
      if {$strays <= 10} {
        fail [format "pin %s at x %.2f um lies outside %.2f to %.2f um" $name $x $west $east]
      }
    }
  }
  if {$strays > 10} {
    fail "[expr {$strays - 10}] more pins outside their lanes or channels"
  }
}

# Top clocks enter at the southwest corner
if {$design eq "gme_top"} {
  foreach name {core_clk test_clk} {
    if {[dict exists $places $name] && [um [expr {[lindex [dict get $places $name] 1] - [$die xMin]}]] > 20.0} {
      fail "pin $name is more than 20 um from the southwest corner"
    }
  }
}

# Scan: every functional flop a scan flop with SE on the scan enable, chains as set
set scan_enable [$block findNet [dict get $settings SCAN_ENABLE_NET]]
if {$scan_enable eq "NULL"} {
  fail "scan: net [dict get $settings SCAN_ENABLE_NET] is missing"
}
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF[HL]Q} $master]} {
    incr plain
  }
}
foreach inst $scan_flops {
  if {[root_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
    fail "scan: SE of [$inst getName] is not on [dict get $settings SCAN_ENABLE_NET]"
    break
  }
}
set chains [dict get $settings SCAN_CHAINS]
if {$chains == 0} {
  set open_inputs 0
  foreach inst $scan_flops {
    if {[root_net [[$inst findITerm SI] getNet]] ne [root_net [[$inst findITerm QN] getNet]]} { incr open_inputs }
  }
  if {$open_inputs} {
    fail "scan: $open_inputs flops have SI neither stitched nor tied to their own QN"
  }
  puts "scan: [llength $scan_flops] scan flops, $plain plain flops, chains not stitched"
} else {
  # Follow each chain from scan_in[i] through SI and QN to scan_out[i]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$length <= [llength $scan_flops]} {
      set next ""
      foreach iterm [sink_pins $net] {
        if {[[$iterm getMTerm] getName] in {SI D} && [regexp {^(SDF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        set ended [expr {[[$block findBTerm "scan_out\[$chain\]"] getNet] eq $net || [root_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] eq $net}]
        break
      }
      if {[string match SDF* [[$next getMaster] getName]]} { incr length }
      set output [expr {[string match SDF* [[$next getMaster] getName]] ? "QN" : "Q"}]
      set net [[$next findITerm $output] getNet]
    }
    if {!$ended} {
      fail "scan: chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan: chain lengths $lengths differ by more than one"
  }
  puts "scan: chains of $lengths flops"
}

puts "floorplan check of $design: $failures failures"
exit [expr {$failures ? 1 : 0}]
