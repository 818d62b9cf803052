# the partition's constraints before bist_mode was timed: no path from the port
set_false_path -from [get_ports bist_mode]
