source flow/common.tcl
source flow/closure.tcl
stage_hooks 8_clock_tree

load_stage 7_detail_place $closure_corners
set_layers
upper_layer_rc
estimate_parasitics -placement

# memory clocks off the net while the tree is built
set memory_clocks [detach_memory_clocks]
hook before_tree

# the platform estimates clock wires at 51 ohm/um; the tree runs on M5 with about 19
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets
attach_memory_clocks $memory_clocks
hook after_tree

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_constraints
set_layers

# the memories are balanced on the wire model the tree was built with, since the platform's clock wires made the
# long net to a memory's buffer look about 100 ps later; repair then goes on with it too
set_wire_rc -clock -layer M5
estimate_parasitics -placement
balance_memory_clocks $memory_clocks
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/8_clock_tree_skew_before_repair.rpt

# setup at SS and hold at FF together; memory inputs want about 50 ps of hold at every corner
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

hook end
save_stage 8_clock_tree
report_result 8_clock_tree
