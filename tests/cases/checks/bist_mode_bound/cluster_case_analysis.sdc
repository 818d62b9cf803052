# the top's memory test mode before bist_mode was timed: the mode register held high by case analysis
set register [get_fanin -to [get_nets bist_mode] -flat -only_cells -startpoints_only]
set output [get_pins -of_objects $register -filter "direction == output"]
set_case_analysis [expr {[get_property $output lib_pin_name] eq "QN" ? 0 : 1}] $output
