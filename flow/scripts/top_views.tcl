# Top abstract LEF for chip integration, from the routed database

source [file join [file dirname [info script]] .. .. scripts own_lib.tcl]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

suppress_message STA 1212
own_read_libraries slow
read_liberty $::env(VIEW_SLICE_LIB)
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $view_dir/gme_top.lef
utl::info FLW 961 "Wrote the gme_top abstract from [file tail $::env(VIEW_ODB)]"
