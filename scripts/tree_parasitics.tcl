# netlist and parasitics of a level's tree-stage database at one corner, with the wire models that the tree stage
# times it with (the platform's signal wires, clock wires on M5), for the own checks before routing
# settings: FLOW_LEVEL, FLOW_RESULTS (the level's build folder), TREE_CORNER (SS or FF), TREE_OUT (path without
# extension: TREE_OUT.v and TREE_OUT_<corner>.spef are written)
source flow/common.tcl
source flow/closure.tcl
set corner $::env(TREE_CORNER)
if {$corner ni {SS FF}} { error "tree_parasitics: corner $corner is neither SS nor FF" }
read_views $corner
read_db $results/8_clock_tree.odb
set ::clock_tree_built 1
read_constraints
set_layers
upper_layer_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(TREE_OUT)_$corner.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TREE_OUT).v
puts "tree_parasitics: $::env(TREE_OUT).v and $::env(TREE_OUT)_$corner.spef from $results/8_clock_tree.odb"
