# Static IR of both levels for the functional peak and the shift workload, at 1.25 times their power

source [file join [file dirname [info script]] own_lib.tcl]

set work [own_work ir_report]
set script [file normalize [info script]]
set supply 0.63
set scale 1.25

# Shares of the 3% per rail, at 1.25 times the power
set limits {gme_slice 0.75 gme_top 2.25}
set total_limit 3.0

# Workload figures of the requirements, in W
set ram_power {fakeregfile_128x64 2.0e-3 fakeram7_2048x39 3.0e-3}

# Toggles per second. Without the sustained run, inputs change 0.2 times a
# core cycle. In shift one flop in two changes per shift cycle of 4 ns.
set input_density [expr {0.2 / 1.0e-9}]
set shift_density [expr {0.5 / 4.0e-9}]

proc finite {value} {
  regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $value
}

# Total and leakage power of every instance in the loaded mode, in W. The timer
# gives tie cells an infinite switching power on their constant nets, so they
# count with their leakage, and the slices get their own totals later.
proc instance_powers {} {
  set powers {}
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set master [get_property $inst ref_name]
    if {[string match TIE* $master]} {
      set total $leakage
    } elseif {$master eq "gme_slice"} {
      set total 0.0
      set leakage 0.0
    }
    if {![finite $total] || ![finite $leakage] || ($master ni {fakeregfile_128x64 fakeram7_2048x39} && $total > 0.01)} {
      error "power of [get_full_name $inst] ($master) is $total W"
    }
    dict set powers [[sta::sta_to_db_inst $inst] getName] [list $total $leakage]
  }
  return $powers
}

# Instance power table of a level's run of the sustained bench in its peak window,
# as signoff's power check writes it: instance, cell, internal, switching, leakage
# and total in W. Empty where there is none.
proc power_table {level} {
  set default [file join $::own_root build signoff $level power instances.tsv]
  set path [own_env IR_POWER_[string toupper $level] $default]
  if {![file exists $path]} {
    if {$path ne $default} {
      error "missing power table $path"
    }
    return {}
  }
  set channel [open $path]
  set header [gets $channel]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    close $channel
    error "unexpected header in $path: $header"
  }
  set table {}
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![finite [lindex $fields 5]]} {
      close $channel
      error "unparsed line in $path: $line"
    }
    dict set table [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
  puts "note: $level functional peak from the sustained run's instance power in [string map [list $::own_root/ {}] $path]"
  return $table
}

# Worst drop in % over the instances of a voltage file
proc worst_drop {file net} {
  set channel [open $file]
  set header [gets $channel]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $channel
    error "unexpected header in $file: $header"
  }
  set worst 0.0
  set place ""
  set lines 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![finite [lindex $fields 5]]} {
      close $channel
      error "unparsed line in $file: $line"
    }
    incr lines
    set voltage [lindex $fields 5]
    set drop [expr {$net eq "VDD" ? $::supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place "[lindex $fields 0] at [lindex $fields 3], [lindex $fields 4]"
    }
  }
  close $channel
  if {!$lines} {
    error "no instance in $file"
  }
  return [list [expr {100.0 * $worst / $::supply}] $place]
}

# Instance powers of one workload, handed to a solve session in a file
proc hand_over {level workload powers} {
  set out [open [file join $::work ${level}_$workload.power] w]
  set total 0.0
  dict for {name power} $powers {
    puts $out "$name\t$power"
    set total [expr {$total + $power}]
  }
  close $out
  return [list ${level}_${workload}_power_mw [format %.3f [expr {1e3 * $total}]]]
}

# Both rails of one workload at the scaled power. The session reads no cell
# Liberty, because the solver adds the timer's own power of an instance to the
# power that set_pdnsim_inst_power gives it, which doubled the drop. An empty
# library with the kit's units lets the layer RC scripts run.
proc solve_session {level workload odb} {
  read_db $odb
  set units [file join $::work units.lib]
  set out [open $units w]
  puts $out "library (units) {\n  time_unit : \"1ps\";\n  capacitive_load_unit (1, ff);\n  pulling_resistance_unit : \"1kohm\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n  leakage_power_unit : \"1pW\";\n}"
  close $out
  read_liberty $units
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source [file join $::own_root flow scripts upper_layer_rc.tcl]
  set_pdnsim_net_voltage -net VDD -voltage $::supply
  set_pdnsim_net_voltage -net VSS -voltage 0
  if {$level eq "gme_top"} {
    set sources [bump_sources]
  } else {
    set sources [slice_sources $::env(IR_TOP_ODB)]
  }

  set block [ord::get_db_block]
  set channel [open [file join $::work ${level}_$workload.power]]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name power
    if {[$block findInst $name] eq "NULL"} {
      close $channel
      error "no instance $name in $level"
    }
    set_pdnsim_inst_power -inst $name -power [expr {$::scale * $power}]
  }
  close $channel

  set results {}
  foreach net {VDD VSS} {
    set file [file join $::work ${level}_${workload}_$net.csv]
    file delete $file
    analyze_power_grid -net $net -voltage_file $file -vsrc [dict get $sources $net]
    lassign [worst_drop $file $net] drop place
    lappend results ${level}_${workload}_${net}_drop_pct [format %.3f $drop]
    puts "note: $level $workload $net worst at $place"
  }
  return $results
}

# Feed points of the bumps, from the flow's power.sources, as PDNSim source files
proc bump_sources {} {
  set path [own_env IR_BUMP_FILE [file join $::own_root signoff gme_top.power_sources.toml]]
  if {![file exists $path]} {
    error "missing bump file $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set sources {}
  foreach net {VDD VSS} {
    if {![regexp "\n$net = \\\[(\[^=\]*)\n\\\]" $text -> list]} {
      error "$path has no $net list"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
    if {![llength $points]} {
      error "$path lists no M9 point for $net"
    }
    set file [file join $::work bumps_$net.loc]
    set out [open $file w]
    foreach {- x y} $points {
      puts $out "$x, $y, 1.6, [expr {$net eq "VDD" ? $::supply : 0.0}]"
    }
    close $out
    dict set sources $net $file
    puts "note: $net fed at [expr {[llength $points] / 3}] points on M9"
  }
  return $sources
}

# Feed points of the slice: where the top's M7 straps cross the slice's M6 supply
# pins, as placed over u_slice0. The other slices see the same straps at another
# offset, which moves the points by a few um.
proc slice_sources {top_odb} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $top_odb
  set top [[$database getChip] getBlock]
  set inst [$top findInst u_slice0]
  if {$inst eq "NULL" || [$inst getOrient] ne "R0"} {
    error "u_slice0 is missing from the top or not placed R0"
  }
  set frame [$inst getBBox]
  set dbu [$top getDbUnitsPerMicron]
  set slice [ord::get_db_block]
  set sources {}
  foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$top findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$box xMin] >= [$frame xMin] && [$box xMax] <= [$frame xMax] && [$box yMin] < [$frame yMax] && [$box yMax] > [$frame yMin]} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2 - [$frame xMin]}] \
            [expr {[$box yMin] - [$frame yMin]}] [expr {[$box yMax] - [$frame yMin]}]]
        }
      }
    }
    set points {}
    foreach bterm [[$slice findNet $net] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach strap $straps {
            lassign $strap x low high
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= $low && $y <= $high} {
              dict set points "$x $y" 1
            }
          }
        }
      }
    }
    if {![dict size $points]} {
      error "no M7 strap of the top crosses a $net pin of the slice"
    }
    set file [file join $::work slice_$net.loc]
    set out [open $file w]
    foreach point [dict keys $points] {
      lassign $point x y
      puts $out [format "%.3f, %.3f, 0.5, %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$net eq "VDD" ? $::supply : 0.0}]]
    }
    close $out
    dict set sources $net $file
    puts "note: gme_slice $net fed at [dict size $points] crossings of the top's M7 straps with its M6 pins"
  }
  odb::dbDatabase_destroy $database
  return $sources
}

# One level and one mode, in an OpenROAD session of its own
proc level_session {level mode stage odb} {
  read_db $odb
  own_read_libraries slow
  if {$level eq "gme_top"} {
    read_liberty [file join $::own_root build flow views gme_slice gme_slice_slow.lib]
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source [file join $::own_root flow scripts upper_layer_rc.tcl]
  if {$stage eq "routed"} {
    read_spef [own_spef $odb slow]
  }

  # The timer crashes in its activity search on the top's shift constraints, so
  # the top shifts in the functional mode with both its clocks at the 4 ns
  # shift period, which is what shift_ph0 gives all of the top's flops
  if {$level eq "gme_top" && $mode eq "shift"} {
    own_read_mode [dict get [own_modes $level] func]
    create_clock -name core_clk -period 4000 -waveform {0 2000} [get_ports core_clk]
    create_clock -name fab_clk -period 4000 -waveform {0 2000} [get_ports fab_clk]
  } else {
    own_read_mode [dict get [own_modes $level] $mode]
  }
  set masters {}
  foreach inst [get_cells *] {
    dict set masters [[sta::sta_to_db_inst $inst] getName] [get_property $inst ref_name]
  }
  set slices [dict keys [dict filter $masters value gme_slice]]

  if {$mode eq "func"} {
    set table [power_table $level]
    if {![dict size $table]} {
      set_power_activity -input -density [expr {$::input_density * [sta::time_ui_sta 1.0]}]
    }

    # The slice view has no arcs to its outputs, from which the timer would
    # propagate an unbounded activity, so they toggle like the inputs
    if {[llength $slices]} {
      set_power_activity -pins [get_pins -of_objects [get_cells $slices] -filter "direction == output"] -density [expr {$::input_density * [sta::time_ui_sta 1.0]}]
    }
    set powers {}
    set unlisted 0
    dict for {name power} [instance_powers] {
      set master [dict get $masters $name]
      set listed [string map {\\ {}} $name]
      if {[dict exists $::ram_power $master]} {
        dict set powers $name [dict get $::ram_power $master]
      } elseif {$master eq "gme_slice"} {
        dict set powers $name $::env(IR_SLICE_FUNC)
      } elseif {![dict size $table]} {
        dict set powers $name [lindex $power 0]
      } elseif {[dict exists $table $listed]} {
        dict set powers $name [dict get $table $listed]
      } elseif {[lindex $power 0] > 0} {
        incr unlisted
      }
    }
    if {$unlisted} {
      error "$unlisted instances of $level with power are not in its power table"
    }
    set results [hand_over $level func $powers]
    lappend results ${level}_func_from_sustained_run [expr {[dict size $table] > 0}]
    return $results
  }

  # Shift: the shift power of a cell is spent in the quarter of its phase, so a
  # shifting cell draws four times its average and the RAMs only leak
  set density [expr {$::shift_density * [sta::time_ui_sta 1.0]}]
  set_power_activity -input -density $density
  set_power_activity -pins [get_pins -of_objects [all_registers -cells] -filter "direction == output"] -density $density
  if {[llength $slices]} {
    set_power_activity -pins [get_pins -of_objects [get_cells $slices] -filter "direction == output"] -density $density
  }
  set base [instance_powers]
  if {$level eq "gme_slice"} {
    set leakage 0.0
    set powers {}
    dict for {name power} $base {
      lassign $power total leak
      if {[dict exists $::ram_power [dict get $masters $name]]} {
        dict set powers $name $leak
      } else {
        dict set powers $name [expr {4.0 * $total}]
      }
      set leakage [expr {$leakage + $leak}]
    }
    set results [hand_over $level shift $powers]
    lappend results gme_slice_leakage_mw [format %.4f [expr {1e3 * $leakage}]]
    return $results
  }

  # At the top, slice k shifts in quarter k and the top's own flops in quarter 0
  set results {}
  foreach quarter {0 1 2 3} {
    set powers {}
    dict for {name power} $base {
      lassign $power total leak
      set master [dict get $masters $name]
      if {$master eq "gme_slice"} {
        set shifting [expr {[lsearch [lsort $slices] $name] == $quarter}]
        dict set powers $name [expr {$shifting ? $::env(IR_SLICE_SHIFT) : $::env(IR_SLICE_LEAKAGE)}]
      } elseif {$quarter == 0 && ![dict exists $::ram_power $master]} {
        dict set powers $name [expr {4.0 * $total}]
      } else {
        dict set powers $name $leak
      }
    }
    lappend results {*}[hand_over $level shift$quarter $powers]
  }
  return $results
}

if {[info exists ::env(IR_SESSION)]} {
  own_session {
    level_session {*}$::env(IR_SESSION)
  }
}
if {[info exists ::env(IR_SOLVE)]} {
  own_session {
    solve_session {*}$::env(IR_SOLVE)
  }
}

# Power of one level in one mode, then the drop of each workload that it gave
proc run_level {level mode environment} {
  set log [file join $::work ${level}_$mode.log]
  set figures [own_child openroad $::script $log [concat [list IR_SESSION [list $level $mode [dict get $::stages $level] [dict get $::databases $level]]] $environment]]
  dict for {name value} $figures {
    if {[regexp "^${level}_(\\w+)_power_mw\$" $name -> workload]} {
      set log [file join $::work ${level}_${workload}_solve.log]
      set figures [dict merge $figures [own_child openroad $::script $log \
        [list IR_SOLVE [list $level $workload [dict get $::databases $level]] IR_TOP_ODB [dict get $::databases gme_top]]]]
    }
  }
  return $figures
}

own_main ir_report {
  own_require_tools {openroad timeout}
  set stages {}
  set databases {}
  foreach level {gme_slice gme_top} {
    lassign [own_copy $level $work] stage odb
    dict set databases $level $odb
    dict set stages $level $stage
  }
  puts "note: RAM power is the requirements' estimate, since the RAM views are typical only"

  # Slice first, since its totals load the top
  set figures [dict merge [run_level gme_slice func {}] [run_level gme_slice shift {}]]
  set slice_totals [list \
    IR_SLICE_FUNC [expr {1e-3 * [dict get $figures gme_slice_func_power_mw]}] \
    IR_SLICE_SHIFT [expr {1e-3 * [dict get $figures gme_slice_shift_power_mw]}] \
    IR_SLICE_LEAKAGE [expr {1e-3 * [dict get $figures gme_slice_leakage_mw]}]]
  foreach mode {func shift} {
    set figures [dict merge $figures [run_level gme_top $mode $slice_totals]]
  }

  # The worst quarter of the top's shift
  foreach key {power_mw VDD_drop_pct VSS_drop_pct} {
    set values [lmap quarter {0 1 2 3} {dict get $figures gme_top_shift${quarter}_$key}]
    dict set figures gme_top_shift_$key [tcl::mathfunc::max {*}$values]
  }

  dict for {name value} $figures {
    figure $name $value
  }

  # Each level against its share, and both together against the whole limit
  foreach workload {func shift} {
    foreach net {VDD VSS} {
      set sum 0.0
      dict for {level limit} $limits {
        set key ${level}_${workload}_${net}_drop_pct
        if {![dict exists $figures $key]} {
          error "no figure $key"
        }
        set drop [dict get $figures $key]
        set sum [expr {$sum + $drop}]
        if {$drop > $limit} {
          miss "$level $workload $net drop $drop% at 1.25x is over its share of $limit%"
        }
      }
      figure total_${workload}_${net}_drop_pct [format %.3f $sum]
      if {$sum > $total_limit} {
        miss [format "$workload $net drop %.3f%% of both levels at 1.25x is over $total_limit%%" $sum]
      }
    }
  }
  dict for {level stage} $stages {
    if {$stage ne "routed"} {
      miss "$level is $stage, and its IR signs off only on the routed database"
    }
  }
  foreach level {gme_slice gme_top} {
    if {![dict get $figures ${level}_func_from_sustained_run]} {
      puts "note: $level has no power table of the sustained run, so its functional peak uses 0.2 toggles a cycle at the inputs"
      miss "the functional peak of $level has no activity from the sustained run"
    }
  }
}
