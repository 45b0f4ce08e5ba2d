# Shared parts of the hand-off scripts: SDC filtering, wrappers and arc measurement in OpenSTA

# Copies an SDC without the commands named in drop. Continued lines are joined first.
proc handoff_filter_sdc {in out drop} {
  set channel [open $in]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set channel [open $out w]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)} $line -> command] && $command in $drop} {
      continue
    }
    puts $channel $line
  }
  close $channel
}

# What the timing model leaves out when it is written, so flat timing is read the same way
set handoff_model_drops {set_input_delay set_output_delay set_load set_driving_cell set_input_transition
  set_timing_derate set_clock_latency}

# The top linked with its four slices from the netlists, each slice with the slice's
# own parasitics and the top with its own
proc handoff_read_flat_top {top_netlist slice_netlist slice_spef top_spef} {
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design gme_top
  foreach slice [get_cells -filter "ref_name == gme_slice" *] {
    read_spef -path [get_full_name $slice] $slice_spef
  }
  read_spef $top_spef
}

# Clocks that an SDC creates on ports: {clock port ...}
proc handoff_port_clocks {sdc} {
  set channel [open $sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set clocks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $line -> clock port]} {
      lappend clocks $clock $port
    }
  }
  if {![llength $clocks]} {
    error "$sdc creates no clock on a port"
  }
  return $clocks
}

# Port declarations of a module in a netlist: {direction range name}
proc handoff_module_ports {netlist module} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  if {![regexp -indices "module\\s+\\\\?$module\\s*\\(" $text found]} {
    error "no module $module in $netlist"
  }
  set start [lindex $found 1]
  set body [string range $text $start [string first endmodule $text $start]]
  set ports {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $body] {
    lappend ports [list $direction [string trim $range] $name]
  }
  if {![llength $ports]} {
    error "module $module in $netlist declares no port"
  }
  return $ports
}

# Every port bit of those declarations
proc handoff_port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set index $high} {$index != $low + $step} {incr index $step} {
        lappend bits $direction $name\[$index\]
      }
    } else {
      lappend bits $direction $name
    }
  }
  return $bits
}

# A top module that holds one instance of the model, port for port
proc handoff_write_wrapper {ports module file} {
  set channel [open $file w]
  puts $channel "module ${module}_context ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  set connections [lmap port $ports {set name [lindex $port 2]; string cat . $name ( $name )}]
  puts $channel "  $module u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
}

proc handoff_merge {name key value side} {
  upvar $name found
  if {[dict exists $found $key]} {
    set value [tcl::mathfunc::$side $value [dict get $found $key]]
  }
  dict set found $key $value
}

# Clock to output: the latest and earliest arrival at each output port from each
# clock's edge for each transition of the port, in ps: {side port clock edge transition}
proc handoff_output_arrivals {clocks} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach vertex [$pin vertices] {
      foreach side {max min} {
        foreach transition {rise fall} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock mark] || $clock ni $clocks} {
              continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
            handoff_merge found [list $side [get_full_name $port] $clock $edge $transition] $delay $side
          }
          $paths finish
        }
      }
    }
  }
  return $found
}

# The same as the model's clock to output arcs hold them, the worst over both transitions
proc handoff_output_arcs {clocks} {
  set found {}
  dict for {key delay} [handoff_output_arrivals $clocks] {
    lassign $key side port clock edge
    handoff_merge found [list clock_to_output $side $port $clock $edge] $delay $side
  }
  return $found
}

# The early timing model. write_timing_model writes the latest clock-to-output delay
# alone, which the chip would also read as the earliest. This copies the late model
# written in the same session and moves each clock-to-output table (cell_rise and
# cell_fall of a rising_edge or falling_edge arc) by the earliest less the latest
# arrival of its port, clock edge and transition, so that the copy, read with
# read_liberty -min, gives the earliest arrival at the session's load. The slew
# tables, setup, hold and clock tree arcs are the late model's. An edge arc with no
# such arrivals, or a table that is not on one line, stops the copy. The model is
# written without the SDC's derates (its late arcs equal flat timing without them), so
# the arrivals are taken without them too, which leaves the session without derates.
proc handoff_write_early_model {late early library} {
  unset_timing_derate
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend ports [get_name $clock] [get_full_name $source]
    }
  }
  set shift {}
  set arrivals [handoff_output_arrivals [dict keys $ports]]
  dict for {key delay} $arrivals {
    lassign $key side port clock edge transition
    if {$side ne "max" || ![dict exists $arrivals [lreplace $key 0 0 min]]} {
      continue
    }
    set move [expr {[dict get $arrivals [lreplace $key 0 0 min]] - $delay}]
    foreach related [dict get $ports $clock] {
      # Clocks on one port share its arcs, so the earliest of them counts
      handoff_merge shift [list $port $related $edge $transition] $move min
    }
  }
  set channel [open $late]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set moved 0
  set largest 0.0
  foreach line $lines {
    if {[regexp {^library\s*\(\S+\)\s*\{} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*comment\s*:} $line]} {
      set line "  comment : \"early clock-to-output delays: [file tail $late] with each clock-to-output table moved by the earliest less the latest arrival, written by handoff_write_early_model\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
    } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall} && [regexp {^\s*values\(} $line]} {
      if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
        error "[file tail $late]: a $table table of $pin that is not on one line: $line"
      }
      set key [list $pin $related [expr {$type eq "rising_edge" ? "rise" : "fall"}] [string range $table 5 end]]
      if {![dict exists $shift $key]} {
        error "[file tail $late]: no early and late arrival at $pin from the [lindex $key 2] of $related for its $table table"
      }
      set move [dict get $shift $key]
      if {$move > 1e-3} {
        error "[file tail $late]: the earliest arrival at $pin is [format %.3f $move] ps after the latest"
      }
      set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $move}]}]
      set line "$head[join $values ,]$tail"
      set largest [expr {min($largest, $move)}]
      incr moved
    }
    lappend out $line
  }
  if {!$moved} {
    error "[file tail $late] has no clock-to-output table"
  }
  set channel [open $early w]
  puts -nonewline $channel [join $out \n]
  close $channel
  return [list tables $moved largest_move_ps [format %.1f $largest]]
}

# Setup and hold at each data input against each clock, in ps, as the model
# computes them: data delay less the capture clock's delay plus the check, or
# the reverse for hold, the worst over every endpoint. Inputs are launched by a
# clock of our own, so that no exception between the design's clocks applies. Its
# long period puts every launch at time 0, whatever the capturing clock's period.
proc handoff_input_arcs {clocks inputs} {
  create_clock -name handoff_launch -period 1e6
  set_input_delay 0 -clock handoff_launch $inputs
  set found {}
  foreach port $inputs {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 4]
    foreach end $ends {
      if {[$end is_unconstrained] || [$end target_clk] eq "NULL" || [$end target_clk_edge] eq "NULL"} {
        continue
      }
      set clock [get_name [$end target_clk]]
      if {$clock ni $clocks} {
        continue
      }
      set data [$end data_arrival_time]
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      if {[$end min_max] eq "max"} {
        set margin [expr {($data - [$end target_clk_delay] + [$end margin]) * 1e12}]
        handoff_merge found [list setup max [get_full_name $port] $clock $edge] $margin max
      } else {
        set margin [expr {([$end target_clk_delay] - $data + [$end margin]) * 1e12}]
        handoff_merge found [list hold max [get_full_name $port] $clock $edge] $margin max
      }
    }
  }
  return $found
}

proc handoff_write_arcs {arcs file} {
  set channel [open $file w]
  dict for {key value} $arcs {
    puts $channel "[join $key \t]\t[format %.3f $value]"
  }
  close $channel
}
