# the fail bits on the crossing's bound of one core period, given with the same registers as the half-period
# bound so that it replaces that bound
set tck_registers [lmap cell [all_registers -clock [get_clocks tck] -cells] { get_full_name $cell }]
set fail_registers {}
set fail_synchronizers {}
for {set bit 1} {$bit < 10} {incr bit} {
  set net [get_nets "status\[$bit\]"]
  lappend fail_registers [get_fanin -to $net -flat -only_cells -startpoints_only]
  foreach cell [get_fanout -from $net -flat -only_cells -endpoints_only] {
    if {[get_full_name $cell] in $tck_registers} { lappend fail_synchronizers $cell }
  }
}
set_max_delay -ignore_clock_latency -from $fail_registers -to $fail_synchronizers 1111
