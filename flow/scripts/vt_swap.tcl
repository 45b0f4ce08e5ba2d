# Hold misses that the hold ECO's route leaves, mended without a new wire
#
# The route session routes the whole top again, and that moves hold by up to about 22 ps at a
# few endpoints (the clean make signoff of 2bc6093: one scan hop in the fabric domain missed
# by 6.7 ps at FF after 15 ps of margin, since its capture tap's clock net came out longer).
# Another round of buffers would need another route, which moves hold again. Here the cells
# on each missing path take their RVT twin instead: an ASAP7 LVT cell and its RVT twin have
# the same pins and obstructions and differ only in the threshold-voltage implant, so the
# routed wires stand as they are and only the GDS changes. A twin is kept only where the
# endpoint gains and setup in the session's mode stays at least at the smaller of its slack
# before and VT_SWAP_SETUP_MARGIN. The sessions only list their twins in VT_SWAP_LIST; the
# database is written by a session that reads no parasitics (mode_repair.tcl).
#
# The sessions time the slices through their timing models, and at one slice pin the model
# read hold 10.6 ps more than flat timing with both levels' parasitics joined: capture at
# FF, u_slice1/drain_req_row[5], +9.0 ps through the model and -1.6 ps flat into
# u_slice1/u_drain/read_row[5] (runs 72 and 73; func +12.3 and +1.7 ps). The model's hold
# constraint is one figure at the slice's clock pin, so it misses the slice's tree running
# later under the slew that the top's tap gives it. Endpoints at a slice pin are therefore
# held to VT_SWAP_SLICE_PIN_MARGIN, 13 ps by default: the 10.6 ps and the 2 ps margin of the
# other endpoints. In run 72's database one endpoint falls under it (the same pin).

# The twins listed in VT_SWAP_LIST, a line for each with the instance and the master
proc vt_swap_apply {block} {
  if {![file exists $::env(VT_SWAP_LIST)]} {
    return
  }
  set file [open $::env(VT_SWAP_LIST)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    lassign $line name twin
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $twin]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 985 "Vt swap: no instance $name or master $twin in the database"
    }
    $inst swapMaster $master
  }
  puts "Vt swap: [llength $lines] twins from earlier sessions applied"
}

# The name of the RVT twin of an LVT master, or nothing
proc vt_swap_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# Hold slack of an endpoint in ps, the worst over its edges and the session's corners
proc vt_swap_end_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc vt_swap_worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# The cells of a path from its startpoint's cell to the cell before the endpoint
proc vt_swap_path_cells {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set end_cell [$end_pin instance]
  set cells {}
  set started 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {!$started && $pin ne $start_pin} {
      continue
    }
    set started 1
    set cell [$pin instance]
    if {$cell eq "NULL" || $cell eq $end_cell || $cell in $cells} {
      continue
    }
    lappend cells $cell
  }
  return $cells
}

# The hold margin of an endpoint in ps: VT_SWAP_SLICE_PIN_MARGIN at a pin of a slice, the
# larger of the two, else VT_SWAP_HOLD_MARGIN. The RAMs are blocks too, but their views are
# the kit's, not a model that this flow wrote, and they keep the plain margin.
proc vt_swap_margin {pin hold_margin slice_pin_margin} {
  set inst [$pin instance]
  if {$inst ne "NULL" && [get_property $inst ref_name] eq "gme_slice"} {
    return [expr {max($hold_margin, $slice_pin_margin)}]
  }
  return $hold_margin
}

proc vt_swap_hold {block mode} {
  set hold_margin [expr {[info exists ::env(VT_SWAP_HOLD_MARGIN)] ? $::env(VT_SWAP_HOLD_MARGIN) : 2.0}]
  set slice_pin_margin [expr {[info exists ::env(VT_SWAP_SLICE_PIN_MARGIN)] ? $::env(VT_SWAP_SLICE_PIN_MARGIN) : 13.0}]
  set setup_margin [expr {[info exists ::env(VT_SWAP_SETUP_MARGIN)] ? $::env(VT_SWAP_SETUP_MARGIN) : 5.0}]
  set setup_floor [expr {min([vt_swap_worst max], $setup_margin)}]
  set search_margin [expr {max($hold_margin, $slice_pin_margin)}]
  set path_ends [find_timing_paths -path_delay min -slack_max $search_margin -group_path_count 1000 \
                   -endpoint_path_count 1 -sort_by_slack]
  # Path ends last only until the next search, so their pins and cells are listed first
  set misses {}
  foreach path_end $path_ends {
    set end_pin [get_property $path_end endpoint]
    set margin [vt_swap_margin $end_pin $hold_margin $slice_pin_margin]
    if {[$path_end slack] * 1e12 < $margin} {
      lappend misses $end_pin $margin [vt_swap_path_cells $path_end]
    }
  }
  puts [format "Vt swap %s: %d endpoints under %.1f ps of hold slack (%.1f ps at slice pins),\
          setup floor %.1f ps" $mode [expr {[llength $misses] / 3}] $hold_margin $slice_pin_margin \
          $setup_floor]
  foreach {end_pin margin cells} $misses {
    puts "Vt swap $mode: [get_full_name $end_pin], cells on its path:\
          [join [lmap cell $cells {get_full_name $cell}] {, }]"
  }
  set swapped 0
  set missed 0
  foreach {end_pin margin cells} $misses {
    set end_name [get_full_name $end_pin]
    if {[vt_swap_end_slack $end_pin] >= $margin} {
      continue
    }
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {[[sta::sta_to_db_inst $cell] isFixed]} {
        continue
      }
      set master [get_property $cell ref_name]
      set twin [vt_swap_twin $master]
      if {$twin eq ""} {
        continue
      }
      set slack [vt_swap_end_slack $end_pin]
      set hold_total [sta::total_negative_slack_cmd min]
      # replace_cell keeps the timing graph and the database in step
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      set gained [vt_swap_end_slack $end_pin]
      set setup [vt_swap_worst max]
      set kept [expr {$gained > $slack && $setup >= $setup_floor && [sta::total_negative_slack_cmd min] >= $hold_total}]
      puts [format "Vt swap %s: %s %s to %s: %s %.1f to %.1f ps, worst setup %.1f ps, %s" $mode \
              $cell_name $master $twin $end_name $slack $gained $setup [expr {$kept ? "kept" : "undone"}]]
      if {$kept} {
        incr swapped
        set file [open $::env(VT_SWAP_LIST) a]
        puts $file [list [[sta::sta_to_db_inst $cell] getName] $twin]
        close $file
        if {$gained >= $margin} {
          break
        }
      } else {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
    }
    set after [vt_swap_end_slack $end_pin]
    if {$after < 0} {
      incr missed
      puts [format "Vt swap %s: %s still misses hold by %.1f ps" $mode $end_name [expr {-$after}]]
    }
  }
  puts [format "Vt swap %s: %d cells swapped, %d endpoints still missing; worst hold %.1f ps, setup %.1f ps" \
          $mode $swapped $missed [vt_swap_worst min] [vt_swap_worst max]]
  if {$swapped && [info exists ::env(ECO_CHANGES)]} {
    set file [open $::env(ECO_CHANGES) a]
    puts $file "$mode at [join $::env(CORNERS) { and }]: $swapped cells swapped to RVT"
    close $file
  }
}
