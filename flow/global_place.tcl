source flow/common.tcl
source flow/scan.tcl

load_stage 5_pdn
set_layers
reserve_free_bands

# a first pass without the ports, which then move to the cells they serve; chains are stitched by
# the flops' places in between
global_placement -skip_io -density $place_density
stitch_scan_chains $scan_chains scan_in scan_out $scan_avoid_last $scan_segments $lockup_master clk
place_ports

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
save_stage 6_global_place
report_stage 6_global_place

# an unconstrained endpoint, unclocked register or missing port delay stops the flow
check_setup -verbose > $reports/6_global_place_check_setup.rpt
set channel [open $reports/6_global_place_check_setup.rpt]
set problems [string trim [read $channel]]
close $channel
if {$problems ne ""} {
  error "check_setup: [lindex [split $problems \n] 0]"
}
