# one-memory partition, ports on the south edge
set top small_part
set core_utilization 0.26
set core_margin 1.08
set top_routing_layer M6
set scan_enable_port scan_en
set scan_exclude_clocks {}

set free_band_layer M6
set free_band_count 2
set free_band_share [expr {1.0 / 3}]

set memory_columns {
  west MY {u_ram0}
}
set macro_halo_y 2.0

set vertical_pin_layer M5
set horizontal_pin_layer M4
set clock_pin {bottom 0.5}
set pin_regions {
  bottom 0.02 0.44 {in_*}
  bottom 0.44 0.56 {scan_en}
  bottom 0.56 0.98 {out_*}
}
