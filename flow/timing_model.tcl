source flow/common.tcl

# views are written from the flow's constraints without port drivers, so that no arc carries a driver delay
set corner $::env(FLOW_CORNER)
read_views $corner
read_db $results/7_detail_place.odb
read_constraints view
set_layers
estimate_parasitics -placement
write_timing_model -library_name ${top}_[dict get $corner_names $corner] -cell_name $top \
  $results/abstract/${top}_[dict get $corner_names $corner].lib
