# 700 ps more in the buffer that the tree step puts beside each run RAM of the top for its clock
# pin, as a RAM branch left far off its target would give: the clock report must count the RAM
# clock pins in the insertion
foreach ram {u_index_u_run_ram_0_u_ram_clock u_index_u_run_ram_1_u_ram_clock} {
  set input [get_pins -quiet $ram/A]
  set output [get_pins -quiet $ram/Y]
  if {$input eq "" || $output eq ""} {
    error "case: no RAM clock buffer $ram"
  }
  set_assigned_delay -cell -from $input -to $output 700
}
