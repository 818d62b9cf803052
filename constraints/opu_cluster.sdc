source /opt/signoff/sdc.tcl

# mode: func, shift, capture or bist at sign-off; the flow times with the test inputs left free
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::opu_mode]} {
  set mode $::opu_mode
} else {
  set mode func
}

# clk
set period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# clk and tck are asynchronous and meet only at two-stage synchronizers; each crossing is bounded to one
# core period so that the synchronizer sees a fresh value within a cycle, and has no hold check
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 1111
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 1111
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# memory test status: done (status[0]) is set one core cycle after the fail bits, so that a capture never sees
# done with fail bits that are not final (interface, Test access port). Under the one-period bound a fail bit
# could still reach its synchronizer after done, so the nine fail bits are bounded to half a core period, which
# keeps each ahead of done by half a period less the launch clock skew. The registers are found from the status
# nets, since synthesis names a register after its cell type
set tck_registers [lmap status_cell [all_registers -clock [get_clocks tck] -cells] { get_full_name $status_cell }]
set fail_registers {}
set fail_synchronizers {}
for {set status_bit 1} {$status_bit < 10} {incr status_bit} {
  set status_net [get_nets -quiet "status\[$status_bit\]"]
  set status_register {}
  set status_synchronizer {}
  if {[llength $status_net] == 1} {
    set status_register [get_fanin -to $status_net -flat -only_cells -startpoints_only]
    foreach status_cell [get_fanout -from $status_net -flat -only_cells -endpoints_only] {
      if {[get_full_name $status_cell] in $tck_registers} { lappend status_synchronizer $status_cell }
    }
  }
  if {[llength $status_register] != 1 || [llength $status_synchronizer] != 1} {
    error "status\[$status_bit\]: not one register and one tck synchronizer"
  }
  lappend fail_registers $status_register
  lappend fail_synchronizers $status_synchronizer
}
set_max_delay -ignore_clock_latency -from $fail_registers -to $fail_synchronizers 555

# the memory test controller's mode register, found as the one register behind the top's bist_mode net,
# since synthesis names a register after its cell type; a QN output is high while bist_mode is low
set bist_mode_register [get_fanin -to [get_nets bist_mode] -flat -only_cells -startpoints_only]
set bist_mode_clock [get_pins -quiet -of_objects $bist_mode_register -filter "is_register_clock == 1"]
set bist_mode_pin [get_pins -quiet -of_objects $bist_mode_register -filter "direction == output"]
if {[llength $bist_mode_register] != 1 || [llength $bist_mode_clock] != 1 || [llength $bist_mode_pin] != 1} {
  error "bist_mode: the net is not driven from exactly one register"
}
set bist_mode_off [expr {[get_property $bist_mode_pin lib_pin_name] eq "QN"}]

# test controls by mode
switch $mode {
  func {
    # mission mode: scan and memory test are off
    set_case_analysis 0 [get_ports test_mode]
    # mission mode: flops capture functional data
    set_case_analysis 0 [get_ports scan_en]
    # mission mode: trst_n is held low by the chip, so the controller never leaves bist_mode low
    set_case_analysis $bist_mode_off $bist_mode_pin
  }
  shift {
    # scan shift: test mode on
    set_case_analysis 1 [get_ports test_mode]
    # scan shift: flops take the scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # scan capture: test mode on
    set_case_analysis 1 [get_ports test_mode]
    # scan capture: flops capture functional data at the core period
    set_case_analysis 0 [get_ports scan_en]
    # scan capture: patterns load the mode register low, and it shifts freely in shift mode
    set_case_analysis $bist_mode_off $bist_mode_pin
  }
  bist {
    # memory test: scan is off
    set_case_analysis 0 [get_ports test_mode]
    # memory test: flops capture functional data
    set_case_analysis 0 [get_ports scan_en]
    # memory test: bist_mode is left free, so that its rise and fall are timed under the bound below
  }
}

# bist_mode rises one core cycle ahead of the bist_start pulse, and each partition's test engine leaves reset
# on it and takes the pulse at the next edge, so bist_mode has two core cycles to reach the engines and the
# memory multiplexers in the partitions (interface, Memory test). The top's own loads keep one cycle. The
# paths are named through the partition pins, which are endpoints on the partition's timing model and
# hierarchical pins when the partition is read flat
if {$mode ne "view"} {
  set bist_mode_loads [get_pins u_part*/bist_mode]
  set_multicycle_path -setup 2 -from $bist_mode_register -through $bist_mode_loads
  set_multicycle_path -hold 1 -from $bist_mode_register -through $bist_mode_loads
}

# flow mode: scan_en changes only between shift and capture, at the 10 ns shift period, so its fanout is
# given the nine core cycles of one shift period; at sign-off every mode holds it constant
if {$mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
  # the partitions' scan ports carry only chain data, which their flops take only while scan_en is 1, at the
  # 10 ns shift period; across the lockup latches these paths had half a core period here (-339 ps at
  # u_part0/scan_in[2] after the tree), which sign-off's shift mode does not ask of them
  set scan_ports [get_pins {u_part*/scan_in[*] u_part*/scan_out[*]}]
  set_multicycle_path -setup 9 -through $scan_ports
  set_multicycle_path -hold 8 -through $scan_ports
}

# port drivers and loads; the views are written without drivers
set clk_inputs [get_ports {fab_in_data[*] fab_in_valid fab_out_ready rst_n test_mode scan_en scan_in[*]}]
set clk_outputs [get_ports {fab_in_ready fab_out_data[*] fab_out_valid scan_out[*]}]
set tck_inputs [get_ports {tms tdi}]
set tck_outputs [get_ports tdo]
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports {clk tck trst_n}] $clk_inputs $tck_inputs]
}
set_load 4 [all_outputs]

# fabric, reset and scan ports: registered at the die edge, budgets against the mean clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 555 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 500 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# test access port: 40 % of the tck period outside, against the mean tck arrival, tdo launched on the
# falling edge
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 8000 $tck_inputs
set_input_delay {*}$tck_outside -min 0 $tck_inputs
set_output_delay {*}$tck_outside -max 8000 $tck_outputs
set_output_delay {*}$tck_outside -min 0 $tck_outputs

# trst_n is asynchronous to tck; its release is bounded to half a tck period and has no removal check,
# and the input delay of 0 only gives the port a clock, as the bound comes from the maximum delay
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 10000
set_false_path -hold -from [get_ports trst_n]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories: typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
