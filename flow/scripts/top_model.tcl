# Late and early Liberty timing models of gme_top at one corner for chip integration,
# written from the flat netlist: the top linked with its four slices, each with the
# slice's parasitics, so that the slices' arcs are their netlists' and not their models'

source [file join [file dirname [info script]] .. .. scripts own_lib.tcl]
source [file join [file dirname [info script]] .. .. scripts handoff_lib.tcl]

set view_corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# The model counts a driving cell into every arc, so the model reads the SDC without one.
# Sign-off writes its SDC in ns and fF, which the session is told before reading it.
set sdc_file $::env(VIEW_WORK)/gme_top_model_$view_corner.sdc
handoff_filter_sdc $::env(VIEW_SDC) $sdc_file {set_driving_cell}

suppress_msg 1212
own_read_libraries $view_corner
handoff_read_flat_top $::env(VIEW_TOP_NETLIST) $::env(VIEW_SLICE_NETLIST) $::env(VIEW_SLICE_SPEF) $::env(VIEW_SPEF)
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $sdc_file
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]

write_timing_model -library_name gme_top_$view_corner -cell_name gme_top $view_dir/gme_top_$view_corner.lib
# The early model last, since it leaves the session without derates
set early [handoff_write_early_model $view_dir/gme_top_$view_corner.lib $view_dir/gme_top_${view_corner}_early.lib \
  gme_top_${view_corner}_early]
puts "Wrote gme_top_${view_corner}.lib and gme_top_${view_corner}_early.lib from the flat netlist:\
 [dict get $early tables] clock-to-output tables moved, at most [dict get $early largest_move_ps] ps"
