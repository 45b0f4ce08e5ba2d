# Reads every hand-off view back once, in the tool that the chip would read it with

source [file join [file dirname [info script]] own_lib.tcl]
source [file join [file dirname [info script]] handoff_lib.tcl]

set work [own_work handoff_readback]
set script [file normalize [info script]]
set handoff [file normalize [own_env HANDOFF_DIR [file join $::own_root build handoff]]]
set source [file normalize [own_env HANDOFF_BUILD [file join $::own_root build]]]
set signoff_corner {slow SS typical TT fast FF}

# A model arc may be optimistic against flat timing by this much. The driving cell
# that the model must leave out is 25 ps, and a corner mixed into the fast view is more.
set arc_tolerance_ps 2.0
# A model arc may be pessimistic by this much. In the top's model the slice model sees
# a long top net as a lumped load, so scan_out changes up to 23 ps late at the slow corner.
set arc_pessimism_ps 30.0
# The hand-off SDC, netlist and SPEF must give sign-off's worst slack to this much
set slack_tolerance_ps 0.5

# A view of the hand-off folder. HANDOFF_SUBSTITUTE names views and the files to
# read in their place ({view file ...}), which is how the bad cases are given.
proc view {name} {
  set path [file join $::handoff $name]
  foreach {given file} [own_env HANDOFF_SUBSTITUTE ""] {
    if {$given eq $name} {
      set path [expr {[file pathtype $file] eq "relative" ? [file join $::handoff $file] : $file}]
      puts "note: $name is read from $file"
    }
  }
  if {![file exists $path]} {
    error "missing view $path"
  }
  return $path
}

proc source_file {name} {
  set path [file join $::source $name]
  if {![file exists $path]} {
    error "missing $path"
  }
  return $path
}

# One line of the result table for each view
set results {}
proc result {name verdict detail} {
  lappend ::results [list $name $verdict $detail]
  if {$verdict ne "pass"} {
    miss "$name: $detail"
  }
}

proc read_tsv {file} {
  set found {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    dict set found [lrange $fields 0 end-1] [lindex $fields end]
  }
  close $channel
  return $found
}

# Sessions

# The model of a level at one corner, in a wrapper with the level's ports
proc model_session {level corner} {
  set netlist [view $level/$level.v]
  set ports [handoff_module_ports $netlist $level]
  own_read_libraries $corner
  # The late model for the latest arrivals and the early one for the earliest, as the
  # chip reads them
  set library [view $level/${level}_$corner.lib]
  set early [view $level/${level}_${corner}_early.lib]
  read_liberty -max $library
  read_liberty -min $early
  set cells [get_lib_cells -quiet */$level]
  if {[llength $cells] != 2} {
    error "[file tail $library] and [file tail $early] hold [llength $cells] cells named $level, not one each"
  }
  set cell [get_full_name [lindex $cells 0]]

  # Every port bit of the netlist is a pin of the model, in the same direction
  set wrong 0
  set bits [handoff_port_bits $ports]
  foreach {direction bit} $bits {
    set pin [lindex [get_lib_pins -quiet $cell/$bit] 0]
    if {$pin eq "" || [get_property $pin direction] ne $direction} {
      puts "note: $level port $bit is [expr {$pin eq "" ? "missing" : [get_property $pin direction]}] in [file tail $library]"
      incr wrong
    }
  }
  if {$wrong} {
    error "$wrong ports of $level disagree with [file tail $library]"
  }

  handoff_write_wrapper $ports $level [file join $::work ${level}_context.v]
  read_verilog [file join $::work ${level}_context.v]
  link_design ${level}_context
  set clocks {}
  foreach {clock port} [handoff_port_clocks [level_sdc $level]] {
    create_clock -name $clock -period 1000 [get_ports $port]
    lappend clocks $clock
  }
  set_propagated_clock [all_clocks]
  set inputs [lmap port [all_inputs] {expr {[sta::is_clock [sta::get_port_pin $port]] ? [continue] : $port}}]
  set arcs [dict merge [handoff_output_arcs $clocks] [handoff_input_arcs $clocks $inputs]]
  handoff_write_arcs $arcs [file join $::work model_${level}_$corner.tsv]
  return [list model_arcs [dict size $arcs] model_ports [expr {[llength $bits] / 2}]]
}

# The SDC that a level's model was written from
proc level_sdc {level} {
  if {$level eq "gme_slice"} {
    return [source_file flow/views/gme_slice/gme_slice_views.sdc]
  }
  return [view gme_top/gme_top_func.sdc]
}

# Flat timing of a level at one corner, read the way the model was written. The
# top is linked with its four slices, each with the slice's own parasitics.
proc flat_session {level corner} {
  own_read_libraries $corner
  set results {}
  set slice_spef [source_file signoff/gme_slice/parasitics/[dict get $::signoff_corner $corner].spef]
  if {$level eq "gme_slice"} {
    read_verilog [view gme_slice/gme_slice.v]
    link_design gme_slice
    read_spef $slice_spef
  } else {
    handoff_read_flat_top [view gme_top/gme_top.v] [view gme_slice/gme_slice.v] $slice_spef \
      [view gme_top/gme_top_$corner.spef]
    lassign [own_unannotated [file join $::work annotation_$corner.rpt]] missing partial boundary
    lappend results unannotated $missing partially_annotated $partial
  }
  set sdc [file join $::work flat_${level}_$corner.sdc]
  handoff_filter_sdc [level_sdc $level] $sdc $::handoff_model_drops
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set clocks [dict keys [handoff_port_clocks [level_sdc $level]]]
  set inputs [lmap port [all_inputs] {expr {[sta::is_clock [sta::get_port_pin $port]] ? [continue] : $port}}]
  set arcs [dict merge [handoff_output_arcs $clocks] [handoff_input_arcs $clocks $inputs]]
  handoff_write_arcs $arcs [file join $::work flat_${level}_$corner.tsv]
  return [concat $results [list flat_arcs [dict size $arcs]]]
}

# The abstract against the level's routed database: outline, pins and their shapes
proc lef_session {level} {
  read_db [source_file signoff/$level/layout/final.odb]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set terminals {}
  foreach terminal [$block getBTerms] {
    dict set terminals [$terminal getName] [$terminal getIoType]
  }

  read_lef [view $level/$level.lef]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "[file tail [view $level/$level.lef]] has no macro $level"
  }
  set wrong 0
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    puts "note: macro $level is [expr {[$master getWidth] / double($micron)}] by [expr {[$master getHeight] / double($micron)}] um, its die [expr {[$die dx] / double($micron)}] by [expr {[$die dy] / double($micron)}] um"
    incr wrong
  }
  set pins {}
  foreach terminal [$master getMTerms] {
    set name [$terminal getName]
    dict set pins $name 1
    if {![dict exists $terminals $name]} {
      puts "note: LEF pin $name is not a port of the database"
      incr wrong
      continue
    }
    if {[$terminal getIoType] ne [dict get $terminals $name]} {
      puts "note: LEF pin $name is [$terminal getIoType], its port [dict get $terminals $name]"
      incr wrong
    }
    set shapes 0
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] {
        incr shapes
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
          puts "note: LEF pin $name has a shape outside the outline"
          incr wrong
        }
      }
    }
    if {!$shapes} {
      puts "note: LEF pin $name has no shape"
      incr wrong
    }
  }
  dict for {name type} $terminals {
    if {![dict exists $pins $name]} {
      puts "note: port $name has no LEF pin"
      incr wrong
    }
  }
  return [list lef_pins [dict size $pins] lef_width_um [expr {[$master getWidth] / double($micron)}] \
    lef_height_um [expr {[$master getHeight] / double($micron)}] lef_obstructions [llength [$master getObstructions]] \
    lef_faults $wrong]
}

# One mode of the top from the hand-off netlist, slice model, SPEF and SDC at the slow corner
proc sdc_session {mode} {
  own_read_libraries slow
  read_liberty [view gme_slice/gme_slice_slow.lib]
  read_verilog [view gme_top/gme_top.v]
  link_design gme_top
  read_spef [view gme_top/gme_top_slow.spef]
  read_sdc [view gme_top/gme_top_$mode.sdc]
  set clocks [llength [all_clocks]]
  return [list clocks $clocks setup [own_ns [sta::worst_slack_cmd max]] hold [own_ns [sta::worst_slack_cmd min]]]
}

if {[info exists ::env(HANDOFF_SESSION)]} {
  suppress_msg 1212
  own_session {
    [lindex $::env(HANDOFF_SESSION) 0]_session {*}[lrange $::env(HANDOFF_SESSION) 1 end]
  }
}

# Checks

# Runs one check, so that a view it cannot open fails that view alone
proc guarded {name args} {
  if {[catch {{*}$args} message]} {
    result $name fail $message
  }
}

proc session {tool kind args} {
  own_child $tool $::script [file join $::work [join [concat $kind $args] _].log] \
    [list HANDOFF_SESSION [concat $kind $args] HANDOFF_DIR $::handoff HANDOFF_BUILD $::source]
}

# Model arcs against flat timing. Both sides keep the worst over every endpoint
# and transition, so the keys must match one for one. Returns the lowest and
# highest difference of model less flat for each kind of arc, with its key.
proc compare_arcs {level corner} {
  set model [read_tsv [file join $::work model_${level}_$corner.tsv]]
  set flat [read_tsv [file join $::work flat_${level}_$corner.tsv]]
  set only_model [lmap key [dict keys $model] {expr {[dict exists $flat $key] ? [continue] : $key}}]
  set only_flat [lmap key [dict keys $flat] {expr {[dict exists $model $key] ? [continue] : $key}}]
  set spread {}
  dict for {key value} $model {
    if {![dict exists $flat $key]} {
      continue
    }
    set kind [join [lrange $key 0 1] _]
    set difference [expr {$value - [dict get $flat $key]}]
    if {![dict exists $spread $kind]} {
      dict set spread $kind [list $difference $key $difference $key]
    }
    lassign [dict get $spread $kind] low low_key high high_key
    if {$difference < $low} {
      set low $difference
      set low_key $key
    }
    if {$difference > $high} {
      set high $difference
      set high_key $key
    }
    dict set spread $kind [list $low $low_key $high $high_key]
  }
  return [list $spread $only_model $only_flat [dict size $model]]
}

# The side on which a model difference is optimistic: an output that changes
# earlier or later than the model says, or an input that needs more setup or hold
set optimistic {clock_to_output_max low clock_to_output_min high setup_max low hold_max low}

# The late model answers for its late arcs, setup and hold, the early model for its
# early clock-to-output arcs
set model_view {clock_to_output_max {} setup_max {} hold_max {} clock_to_output_min _early}

proc check_liberty {level corner} {
  set late $level/${level}_$corner.lib
  set early $level/${level}_${corner}_early.lib
  if {[catch {session sta model $level $corner} message]} {
    result $late fail $message
    result $early fail $message
    return
  }
  if {[catch {session sta flat $level $corner} flat]} {
    result $late fail $flat
    result $early fail $flat
    if {$level eq "gme_top"} {
      result gme_top/gme_top_$corner.spef fail $flat
    }
    return
  }
  if {$level eq "gme_top"} {
    check_spef $corner $flat
  }
  lassign [compare_arcs $level $corner] spread only_model only_flat count
  set faults [dict create $late {} $early {}]
  set figures [dict create $late {} $early {}]
  dict for {kind side} $::optimistic {
    if {![dict exists $spread $kind]} {
      continue
    }
    set name $level/${level}_$corner[dict get $::model_view $kind].lib
    lassign [dict get $spread $kind] low low_key high high_key
    figure liberty_${level}_${corner}_${kind}_model_less_flat_low_ps [format %.2f $low]
    figure liberty_${level}_${corner}_${kind}_model_less_flat_high_ps [format %.2f $high]
    dict lappend figures $name "$kind [format %+.1f $low] to [format %+.1f $high] ps"
    set optimism [expr {$side eq "low" ? -$low : $high}]
    set pessimism [expr {$side eq "low" ? $high : -$low}]
    if {$optimism > $::arc_tolerance_ps} {
      set key [expr {$side eq "low" ? $low_key : $high_key}]
      dict lappend faults $name "$kind of [lindex $key 2] from [lindex $key 3] is [format %.1f $optimism] ps optimistic against flat timing"
    }
    if {$pessimism > $::arc_pessimism_ps} {
      set key [expr {$side eq "low" ? $high_key : $low_key}]
      dict lappend faults $name "$kind of [lindex $key 2] from [lindex $key 3] is [format %.1f $pessimism] ps pessimistic against flat timing"
    }
  }
  foreach {keys text} [list $only_model "model arcs have no flat path" $only_flat "flat paths have no model arc"] {
    set unmatched {}
    foreach key $keys {
      dict lappend unmatched $level/${level}_$corner[dict get $::model_view [join [lrange $key 0 1] _]].lib $key
    }
    foreach name [list $late $early] {
      set these [expr {[dict exists $unmatched $name] ? [dict get $unmatched $name] : {}}]
      if {[llength $these]} {
        dict lappend faults $name "[llength $these] $text, such as [lindex $these 0]"
      }
    }
  }
  figure liberty_${level}_${corner}_arcs $count
  foreach name [list $late $early] {
    set detail "$count arcs against flat timing with extracted parasitics, model less flat: [join [dict get $figures $name] {, }]"
    if {[llength [dict get $faults $name]]} {
      result $name fail "[join [dict get $faults $name] {; }] ($detail)"
    } else {
      result $name pass $detail
    }
  }
}

proc check_spef {corner flat} {
  set name gme_top/gme_top_$corner.spef
  figure spef_gme_top_${corner}_unannotated_drivers [dict get $flat unannotated]
  figure spef_gme_top_${corner}_partially_annotated_drivers [dict get $flat partially_annotated]
  if {[dict get $flat unannotated] || [dict get $flat partially_annotated]} {
    result $name fail "[dict get $flat unannotated] drivers with loads have no parasitics and [dict get $flat partially_annotated] only some"
  } else {
    result $name pass "read by OpenSTA onto the flat netlist, every driver with loads annotated"
  }
}

proc check_lef {level} {
  set name $level/$level.lef
  if {[catch {session openroad lef $level} figures]} {
    result $name fail $figures
    return
  }
  dict for {key value} $figures {
    figure ${level}_$key $value
  }
  if {[dict get $figures lef_faults]} {
    result $name fail "[dict get $figures lef_faults] differences from the routed database"
  } else {
    result $name pass "read by OpenROAD: [dict get $figures lef_width_um] by [dict get $figures lef_height_um] um and [dict get $figures lef_pins] pins, as the routed database"
  }
}

# Sign-off's worst slack of a mode at its slow corner
proc signoff_slack {check mode} {
  set file [source_file signoff/gme_top/report.json]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "\"${check}_slack_${mode}_SS_ns\": (-?\[0-9.eE+-\]+)" $text -> value]} {
    error "[file tail $file] has no ${check}_slack_${mode}_SS_ns"
  }
  return $value
}

proc check_sdc {mode} {
  set name gme_top/gme_top_$mode.sdc
  if {[catch {
    set figures [session sta sdc $mode]
    set faults {}
    foreach check {setup hold} {
      set ours [dict get $figures $check]
      set theirs [signoff_slack $check $mode]
      figure sdc_${mode}_${check}_slack_ns $ours
      if {$ours eq "INF" || abs($ours - $theirs) * 1000 > $::slack_tolerance_ps} {
        lappend faults "$check slack $ours ns against sign-off's $theirs ns"
      }
    }
  } message]} {
    result $name fail $message
    return
  }
  if {[llength $faults]} {
    result $name fail [join $faults {; }]
  } else {
    result $name pass "read by OpenSTA with the hand-off netlist, slice model and slow SPEF: worst setup [dict get $figures setup] ns and hold [dict get $figures hold] ns at SS, as sign-off"
  }
}

proc check_gds {level} {
  set name $level/$level.gds
  set log [file join $::work gds_$level.log]
  set lef [view $level/$level.lef]
  if {[catch {exec python3 [file join $::own_root scripts handoff.py] gds --level $level --gds [view $name] --lef $lef > $log 2>@1} message]} {
    set detail [lindex [regexp -inline -line {^FAIL .*$} [exec cat $log]] 0]
    result $name fail [expr {$detail ne "" ? [string range $detail 5 end] : $message}]
    return
  }
  result $name pass [string range [lindex [regexp -inline -line {^PASS .*$} [exec cat $log]] 0] 5 end]
}

# The netlist is read back by the shift simulation of the own scripts, which must
# have passed on exactly these files
proc check_netlist {level} {
  set name $level/$level.v
  set simulation [file join $::source own final shift_sim]
  set log [file join $simulation sim.log]
  set given [file join $simulation $level.given.v]
  if {![file exists $log] || ![file exists $given]} {
    result $name fail "no shift simulation in [string map [list $::source/ build/] $simulation]"
    return
  }
  set ours [lindex [exec sha256sum [view $name]] 0]
  set simulated [lindex [exec sha256sum $given] 0]
  if {$ours ne $simulated} {
    result $name fail "differs from the netlist that the shift simulation read"
    return
  }
  if {[lindex [split [string trim [exec grep -E {^SCAN (PASS|FAIL)} $log]] \n] end] ne "SCAN PASS"} {
    result $name fail "the shift simulation of this netlist did not pass"
    return
  }
  result $name pass "simulated by the shift simulation of build/own/final through every chain, SCAN PASS"
}

# The chain map must be the one the shift simulation ran on
proc check_scan_map {} {
  set name test/gme_top_scan_map.tsv
  set simulated [file join $::source own final shift_sim scan_map.tsv]
  if {![file exists $simulated]} {
    result $name fail "no map from the shift simulation"
  } elseif {[exec grep -v {^# Netlists:} [view $name]] ne [exec grep -v {^# Netlists:} $simulated]} {
    result $name fail "differs from the map that the shift simulation ran on"
  } else {
    result $name pass "the map that the shift simulation flushed every chain with"
  }
}

# The port table must time every kind of scan port at both corners
proc check_scan_timing {} {
  set name test/gme_top_scan_timing.tsv
  set rows [read_tsv [view $name]]
  set faults {}
  foreach port {scan_en scan_ph0_out scan_in[0] scan_out[0]} {
    foreach corner {slow fast} {
      if {![llength [lmap key [dict keys $rows] {expr {[lindex $key 0] eq $port && [lindex $key 1] eq $corner ? $key : [continue]}}]]} {
        lappend faults "no $port at $corner"
      }
    }
  }
  if {[llength $faults]} {
    result $name fail [join $faults {, }]
  } else {
    result $name pass "[dict size $rows] rows, every scan port at both corners"
  }
}

own_main handoff_readback {
  own_require_tools {openroad sta python3 sha256sum}
  set parts [own_env HANDOFF_PARTS {lef liberty sdc gds netlist test}]
  set corners [own_selected HANDOFF_CORNERS {slow typical fast}]
  puts "note: views in $handoff, from the run in $source"

  foreach level [own_env HANDOFF_LEVELS {gme_slice gme_top}] {
    if {"lef" in $parts} {
      guarded $level/$level.lef check_lef $level
    }
    if {"gds" in $parts} {
      guarded $level/$level.gds check_gds $level
    }
    if {"netlist" in $parts} {
      guarded $level/$level.v check_netlist $level
    }
    if {"liberty" in $parts} {
      foreach corner $corners {
        guarded $level/${level}_$corner.lib check_liberty $level $corner
      }
    }
  }
  if {"sdc" in $parts} {
    foreach mode {func capture shift} {
      guarded gme_top/gme_top_$mode.sdc check_sdc $mode
    }
  }
  if {"test" in $parts} {
    guarded test/gme_top_scan_map.tsv check_scan_map
    guarded test/gme_top_scan_timing.tsv check_scan_timing
  }

  set channel [open [file join $work readback.tsv] w]
  foreach row $results {
    puts $channel [join $row \t]
  }
  close $channel
}
