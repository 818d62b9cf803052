# four-partition top, two rows facing a spine
set top small_top
set core_margin 1.08
set top_routing_layer M7
set scan_enable_port scan_en
set scan_exclude_clocks {}

set partition_rows {
  north R0 {u_part0 u_part1}
  south MX {u_part3 u_part2}
}
set partition_halo 1.0
set slice_control_copies {u_fabric_in.g_slice[%d].insert_copy*}
set slice_source_copies {u_fabric_in.g_slice[%d].landed_copy*}
set slice_distance 12.0

set vertical_pin_layer M5
set horizontal_pin_layer M4
set clock_pin {left 0.5}
set pin_regions {
  left 0.54 0.98 {fab_in_data*}
  left 0.46 0.54 {scan_en}
  right 0.54 0.98 {fab_out_data*}
}
