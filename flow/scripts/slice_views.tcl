# Slice views for the top: abstract LEF, the Liberty model of one corner and the mean clock latency

set view_corner $::env(CORNERS)
set stage $::env(VIEW_SOURCE)

# The model counts a driving cell into every arc, so the views read the SDC without one.
set sdc_in [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc_out [open $::env(VIEW_DIR)/gme_slice_views.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef -corner $view_corner $spef
}
read_sdc $::env(VIEW_DIR)/gme_slice_views.sdc
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
# The top brings its own trunk latency, so none is counted into the model.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name gme_slice_$view_corner -cell_name gme_slice $::env(VIEW_DIR)/gme_slice_$view_corner.lib
# An abstract that has not changed keeps its date, since the top's floorplan depends on it.
if {$view_corner eq "slow"} {
  set lef $::env(VIEW_DIR)/gme_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef.new

  # Supply pins in four pieces, one over each column group. Static IR at the top takes a
  # block's current in at the middle of each pin shape, and the slice draws it all along
  # its M6 straps, so one shape a strap put 6.6 mA on a single point of each.
  set pieces $::env(SLICE_PIN_PIECES)
  set file [open $lef.new]
  set text [read $file]
  close $file
  set out {}
  set supply 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
      set supply 0
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set step [expr {($x1 - $x0) / $pieces}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set left [expr {$x0 + $piece * $step}]
        set right [expr {$piece == $pieces - 1 ? $x1 : $x0 + ($piece + 1) * $step}]
        lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
      }
      continue
    }
    lappend out $line
  }
  set file [open $lef.new w]
  puts -nonewline $file [join $out "\n"]
  close $file
  if {[file exists $lef] && [exec cat $lef] eq [exec cat $lef.new]} {
    file delete $lef.new
  } else {
    file rename -force $lef.new $lef
  }
}

# Mean latency from the clock pin to the slice's flops, which the top's own trees are balanced to
source /opt/signoff/sdc.tcl
set ::clock_tree_built [file exists $spef]
set latency [mean_clock_arrival [get_property [lindex [all_clocks] 0] name]]
set file [open $::env(VIEW_DIR)/gme_slice_$view_corner.latency w]
puts $file [format "%.1f" $latency]
close $file
utl::info FLW 960 [format "Mean clock latency of gme_slice at %s: %.1f ps" $view_corner $latency]

# The early model, for the earliest clock-to-output delays (read_liberty -min), last,
# since it leaves the session without derates
source [file join [file dirname [info script]] .. .. scripts handoff_lib.tcl]
set early [handoff_write_early_model $::env(VIEW_DIR)/gme_slice_$view_corner.lib \
  $::env(VIEW_DIR)/gme_slice_${view_corner}_early.lib gme_slice_${view_corner}_early]
utl::info FLW 990 "Wrote gme_slice_${view_corner}_early.lib: [dict get $early tables] clock-to-output tables moved, at most [dict get $early largest_move_ps] ps"
