# Top views for chip integration: abstract LEF and the Liberty model of one corner

source [file join [file dirname [info script]] .. .. scripts own_lib.tcl]
source [file join [file dirname [info script]] .. .. scripts handoff_lib.tcl]

set view_corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# The model counts a driving cell into every arc, so the views read the SDC without one.
# Sign-off writes its SDC in ns and fF, which the session is told before reading it.
set sdc_file $::env(VIEW_WORK)/gme_top_views_$view_corner.sdc
handoff_filter_sdc $::env(VIEW_SDC) $sdc_file {set_driving_cell}

suppress_message STA 1212
own_read_libraries $view_corner
read_liberty $::env(VIEW_SLICE_LIB)
read_db $::env(VIEW_ODB)
# Sign-off's SPEF keeps the slashes of the flat names and divides with a bar, as its header
# says. OpenROAD's reader takes the divider from the session, not from the header.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(VIEW_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $sdc_file
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]

write_timing_model -library_name gme_top_$view_corner -cell_name gme_top $view_dir/gme_top_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/gme_top.lef
}
utl::info FLW 961 "Wrote the gme_top views of $view_corner from [file tail $::env(VIEW_ODB)] and [file tail $::env(VIEW_SDC)]"
