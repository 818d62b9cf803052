source flow/common.tcl

load_stage 6_global_place
set_layers
estimate_parasitics -placement

# port buffers, electrical repair and setup repair before legalisation
buffer_ports -inputs -outputs
repair_design
if {$repair_setup} {
  repair_timing -setup -skip_pin_swap
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 7_detail_place
write_def $results/7_detail_place.def
report_stage 7_detail_place

# congestion estimate by a global route that is not kept
reserve_free_bands
global_route -allow_congestion -congestion_report_file $reports/7_detail_place_congestion.rpt -verbose
