# Slice utilization, slice channels, hold buffer area and SLVT share of each level

source [file join [file dirname [info script]] own_lib.tcl]

set work [own_work area_report]

# OpenROAD's repair_timing -hold names every buffer it inserts hold<N>
set hold_pattern {(^|/)hold[0-9]+$}

proc um2 {block width height} {
  set dbu [$block getDbUnitsPerMicron]
  expr {double($width) * $height / $dbu / $dbu}
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

own_main area_report {
  set blocks {}
  foreach level {gme_slice gme_top} {
    lassign [own_copy $level $work] stage odb
    set database [odb::dbDatabase_create]
    odb::read_db $database $odb
    set block [[$database getChip] getBlock]
    if {[own_env OWN_CASE ""] ne ""} {
      source $::env(OWN_CASE)
    }
    dict set blocks $level $block

    # Area by kind
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set hold_area 0.0
    set cells 0
    set hold_buffers 0
    set slvt 0
    set unplaced 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [um2 $block [$master getWidth] [$master getHeight]]
      if {![$inst isPlaced]} {
        incr unplaced
      }
      if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
      } elseif {![physical_only $master]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp $hold_pattern [$inst getName]]} {
          incr hold_buffers
          set hold_area [expr {$hold_area + $area}]
        }
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
          incr slvt
        }
      }
    }
    if {$unplaced} {
      error "$level: $unplaced instances are not placed"
    }
    if {!$cells} {
      error "$level: no standard cells"
    }

    set core [$block getCoreArea]
    set core_area [um2 $block [$core dx] [$core dy]]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    set slvt_share [expr {100.0 * $slvt / $cells}]
    figure ${level}_cells $cells
    figure ${level}_cell_area_um2 [format %.1f $cell_area]
    figure ${level}_utilization_pct [format %.2f $utilization]
    figure ${level}_hold_buffers $hold_buffers
    figure ${level}_hold_buffer_area_pct [format %.2f $hold_share]
    figure ${level}_slvt_cells $slvt
    figure ${level}_slvt_pct [format %.2f $slvt_share]

    # The slice is sized for 54%, and the floorplan check holds it within 2 points
    if {$level eq "gme_slice" && abs($utilization - 54.0) > 2.0} {
      miss [format "gme_slice utilization %.2f%% is outside 54 +-2%%" $utilization]
    }
    if {$hold_share > 10.0} {
      miss [format "$level hold buffers take %.2f%% of the cell area, at most 10%%" $hold_share]
    }
    if {$slvt_share > 25.0} {
      miss [format "$level has %.2f%% SLVT cells, at most 25%%" $slvt_share]
    }
    if {$stage ne "routed"} {
      miss "$level is $stage, and its hold buffer and SLVT shares sign off only on the routed database"
    }
  }
  puts "note: hold buffers are the instances named as OpenROAD's hold repair names them, $hold_pattern"

  # Plain channels between the four slices, which stand in one row
  set top [dict get $blocks gme_top]
  set slices {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "gme_slice"} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
    }
  }
  if {[llength $slices] != 4} {
    error "gme_top places [llength $slices] slices, 4 expected"
  }
  set slices [lsort -integer -index 0 $slices]
  set dbu [$top getDbUnitsPerMicron]
  set widest 0.0
  for {set index 1} {$index < 4} {incr index} {
    lassign [lindex $slices [expr {$index - 1}]] - west_edge west_y west_name
    lassign [lindex $slices $index] east_edge - east_y east_name
    if {$east_y != $west_y} {
      miss "$east_name is not in one row with $west_name"
    }
    set gap [expr {double($east_edge - $west_edge) / $dbu}]
    figure channel_${west_name}_${east_name}_um [format %.3f $gap]
    set widest [expr {max($widest, $gap)}]
    if {$gap < 0} {
      miss "$west_name and $east_name overlap"
    }
  }
  figure channel_widest_um [format %.3f $widest]
  if {$widest > 12.0} {
    miss [format "a channel between slices is %.3f um wide, at most 12 um" $widest]
  }
}
