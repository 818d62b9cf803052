# synthesis
set top opu_cluster
set parameters {}
set blackbox_modules {opu_part}
set clock_period 1111

# floorplan
# two rows of four partitions along a horizontal spine, with port strips on the west and east edges
set partitions {opu_part}
set port_strip_width 20.0
set partition_channel_limit 12.0
# the spine was planned at 56 um; with the partitions blocked below M6 outside their free bands, the cut
# through the history memory (46.8 um tall, centred in the spine) overflowed by 13,008 on the first global
# route (7,827 on M6, 1,832 on M4), since every cut carries both fabric streams; at 76 um it overflowed by 29
# at the lower end of the memory's pin edge, and at 86 um not at all
set spine_height 86.0
set core_margin 1.08
set bottom_routing_layer M2
set top_routing_layer M7
set scan_enable_port scan_en
set scan_chains 8
set scan_avoid_last {*first_stage*}
# after the top's own flops, chain i passes through partitions 0 to 7 in floorplan order
set scan_segments {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set lockup_master DLLx3_ASAP7_75t_L
set scan_exclude_clocks {tck}

# macro and pin placement
# listed west to east; the south row runs backwards so that the scan chains, which pass partitions 0 to 7,
# end at the west edge beside scan_out (from the east end they crossed the die, -119 ps in the flow's mode)
set partition_rows {
  north R0 {u_part0 u_part1 u_part2 u_part3}
  south MX {u_part7 u_part6 u_part5 u_part4}
}
set partition_halo 1.0
set history_memory u_history.u_sram.u_macro
# under the middle of partition column 1 (partitions 1 and 6), where their edges carry only control pins; at the
# die's middle it stood where column 1's outputs meet column 2's inputs, and top-3's global route left 35
# congestion markers at its pin edge and over partition 6
set history_memory_column 1
set macro_halo_y 2.0

# fabric enters on the west edge and leaves on the east, each half of a beat beside the row it serves
set vertical_pin_layer M5
set horizontal_pin_layer M4
set clock_pin {left 0.5}
set pin_regions {
  left 0.54 0.98 {fab_in_data[0:639]}
  left 0.02 0.46 {fab_in_data[640:1279]}
  left 0.46 0.54 {fab_in_valid fab_in_ready rst_n tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
  right 0.54 0.98 {fab_out_data[0:639]}
  right 0.02 0.46 {fab_out_data[640:1279]}
  right 0.46 0.54 {fab_out_valid fab_out_ready}
}
set pin_exclusions {-exclude top:* -exclude bottom:*}

# power grid
# M7 straps cross the partitions and drop onto their M6 straps; M8 and M9 carry no signals, so they are
# covered by VDD and VSS straps of the layers' widest 2 um, alternating every 3.125 um; eight periods make the
# 50 um bump pitch, and a bump's pad lands on the straps of its net beneath it
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set m8_strap {width 2.0 spacing 1.125 pitch 6.25 offset 5.25}
set m9_strap {width 2.0 spacing 1.125 pitch 6.25 offset 5.25}
set bump_grid_pitch 50.0
set bump_offset 25.0

# placement
set place_density 0.62
set repair_setup 1
# the stream stage of each slice is placed on the spine side of its partition, under the partition's input
# pins, before legalization; %d is the partition's index. The landed copies take the west port's valid, so
# they stay at the source and each drives its own slice
set slice_registers {u_fabric_in.g_slice[%d].u_slice.* u_fabric_in.g_slice[%d].insert_copy*}
set slice_control_copies {u_fabric_in.g_slice[%d].insert_copy*}
set slice_source_copies {u_fabric_in.g_slice[%d].landed_copy*}
set slice_distance 12.0

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# clusters of 20 sinks within 50 um left 24 leaf pins over the clock slew limit (top-8)
set clock_cluster_size 16
set clock_cluster_diameter 30
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_delay_cell BUFx4_ASAP7_75t_L
set trunk_spacing 100.0
set partition_input_registers {u_ingress.input_data* u_ingress.skid_data* u_ingress.input_valid*}
# the tap's slew at the partition's clock pin, in ps
set partition_clock_slew {SS 25 FF 15}
set input_port_registers {u_fabric_in.input_data*}
set output_port_gates {u_fabric_out.g_buffer[*].u_bank_clock_gate*}
set setup_margin 10
set hold_margin 15

# routing
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
