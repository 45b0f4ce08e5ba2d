# One mode's sign-off SDC for the chip: plain commands, in the kit's ps and fF

source [file join [file dirname [info script]] .. .. scripts own_lib.tcl]

suppress_msg 1212
own_read_libraries slow
read_liberty $::env(MODE_SLICE_LIB)
read_verilog $::env(MODE_NETLIST)
link_design gme_top

# Sign-off writes its SDC in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $::env(MODE_SDC)
set_cmd_units -time ps -capacitance fF
set body [file rootname $::env(MODE_OUT)].body
write_sdc -no_timestamp -digits 4 $body

set channel [open $::env(MODE_OUT) w]
puts $channel "# gme_top $::env(MODE_NAME) mode as sign-off timed it at SS, with port budgets against"
puts $channel "# the registers nearest each clock's mean arrival. Times in ps, capacitances in fF."
set body_channel [open $body]
puts -nonewline $channel [read $body_channel]
close $body_channel
close $channel
file delete $body
