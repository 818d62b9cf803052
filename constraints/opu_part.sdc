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

# test controls by mode
switch $mode {
  func {
    # mission mode: scan and memory test are off
    set_case_analysis 0 [get_ports test_mode]
    # mission mode: flops capture functional data
    set_case_analysis 0 [get_ports scan_en]
    # mission mode: the memories are on the mission path
    set_case_analysis 0 [get_ports bist_mode]
  }
  shift {
    # scan shift: test mode on
    set_case_analysis 1 [get_ports test_mode]
    # scan shift: flops take the scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # scan shift: memory test is off
    set_case_analysis 0 [get_ports bist_mode]
  }
  capture {
    # scan capture: test mode on
    set_case_analysis 1 [get_ports test_mode]
    # scan capture: flops capture functional data at the core period
    set_case_analysis 0 [get_ports scan_en]
    # scan capture: memory test is off
    set_case_analysis 0 [get_ports bist_mode]
  }
  bist {
    # memory test: scan is off
    set_case_analysis 0 [get_ports test_mode]
    # memory test: flops capture functional data
    set_case_analysis 0 [get_ports scan_en]
    # memory test: bist_mode is left free, so that its rise and fall are timed under the bound below, and the
    # test engine drives the memories at the core period
  }
}

# bist_mode comes from the top's memory test controller, which raises it one core cycle before the one-cycle
# bist_start pulse; the engine leaves reset on bist_mode and takes the pulse at the next edge, so bist_mode must
# reach the engine and the memory input multiplexers within two core cycles of the controller's edge
# (interface, Memory test); func, shift and capture hold it constant, and the views carry a plain arc
if {$mode ne "view"} {
  set_multicycle_path -setup 2 -from [get_ports bist_mode]
  set_multicycle_path -hold 1 -from [get_ports bist_mode]
}

# flow mode: scan_en changes only between shift and capture, at the 10 ns shift period, so its fanout is
# given the nine core cycles of one shift period; at sign-off every mode holds it constant
if {$mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# port drivers and loads; the views are written without drivers, so that no arc carries a driver's delay
set data_inputs [get_ports {rst_n in_data[*] in_valid out_ready bist_mode bist_start test_mode scan_en scan_in[*]}]
set data_outputs [all_outputs]
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports clk] $data_inputs]
}
set_load 4 $data_outputs

# stream, reset, memory test and scan ports: 60 % of the period outside, against the mean clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 667 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 667 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memories: typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
