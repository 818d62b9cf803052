source scripts/flat_design.tcl

# the largest value of a flop's setup or hold checks from its clock pin to its data pin, over edges and
# analysis points
proc check_value {clock_pin data_pin role} {
  set worst ""
  set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne $role || [get_full_name [$edge to_pin]] ne [get_full_name $data_pin]} continue
    foreach arc [$edge timing_arcs] {
      foreach value [$edge arc_delays $arc] {
        if {$worst eq "" || $value > $worst} { set worst $value }
      }
    }
  }
  $edges finish
  return $worst
}

# the arrival of clk's rising edge at a register, early (min) or late (max). An ideal clock arrives at every
# register at once
proc clock_arrival {register side} {
  if {![[get_clocks clk] is_propagated]} { return 0.0 }
  set pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
  if {[llength $pin] != 1} { error "[get_full_name $register]: not one clock pin" }
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} continue
    if {$arrival eq "" || ($side eq "max" ? [$path arrival] > $arrival : [$path arrival] < $arrival)} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} { error "[get_full_name $pin]: no arrival of clk" }
  return $arrival
}

proc run_status_order {} {
  set corner [setting ORDER_CORNER]
  set top [setting ORDER_TOP]

  # a hardened partition is read as its timing model
  set part_lib [setting ORDER_PART_LIB ""]
  if {$part_lib ne ""} {
    set part_lib [format $part_lib [dict get {SS slow FF fast} $corner]]
    if {![file exists $part_lib]} { error "timing model $part_lib not found" }
    read_liberty $part_lib
  }
  read_flat_design ORDER status_order

  set ::env(SIGNOFF_MODE) [setting ORDER_MODE bist]
  set clocks [setting ORDER_CLOCKS propagated]
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc [setting ORDER_SDC]
  set extra_sdc [setting ORDER_EXTRA_SDC ""]
  if {$extra_sdc ne ""} {
    puts "status_order: extra constraints $extra_sdc"
    read_sdc $extra_sdc
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {$clocks ne "ideal"} {
    error "ORDER_CLOCKS is $clocks, neither propagated nor ideal"
  }
  set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
  sta::worst_slack_cmd max

  # each status bit's launch register behind its net, and the tck register that its net reaches
  set tck_registers {}
  foreach cell [all_registers -clock [get_clocks tck] -cells] {
    dict set tck_registers [get_full_name $cell] 1
  }
  set missing 0
  set registers {}
  set stages {}
  for {set bit 0} {$bit < 10} {incr bit} {
    set net [get_nets -quiet "status\[$bit\]"]
    set register {}
    set stage {}
    if {[llength $net]} {
      set register [get_fanin -to $net -flat -only_cells -startpoints_only]
      foreach pin [get_fanout -from $net -flat -endpoints_only] {
        if {[dict exists $tck_registers [get_full_name [get_cells -of_objects $pin]]]} { lappend stage $pin }
      }
    }
    if {[llength $register] != 1 || [llength $stage] != 1} {
      puts "status_order: status\[$bit\]: [llength $register] launch registers, [llength $stage] synchronizers"
      incr missing
      continue
    }
    dict set registers $bit $register
    dict set stages $bit $stage
  }
  if {$missing} {
    puts "status_order: $top, corner $corner: $missing status bits not found, FAILED"
    return 0
  }

  set done_early [clock_arrival [dict get $registers 0] min]
  puts [format "status_order: %s, corner %s, clk period %.1f ps, done launched from %s at %.1f ps at the earliest" \
    $top $corner [expr {$period * 1e12}] [get_full_name [dict get $registers 0]] [expr {$done_early * 1e12}]]

  # fail bit i is final at its synchronizer no later than its launch clock plus its bound, and done changes
  # a core period later at the earliest, with no data delay. The gap must cover the first stage's window
  set short 0
  set least ""
  for {set bit 1} {$bit < 10} {incr bit} {
    set register [dict get $registers $bit]
    set stage [dict get $stages $bit]
    set flop [get_cells -of_objects $stage]
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
    set setup [check_value $clock_pin $stage setup]
    set hold [check_value $clock_pin $stage hold]
    set end [lindex [find_timing_paths -from $register -to $stage -path_delay max] 0]
    if {$end eq "" || [$end is_unconstrained] || $setup eq "" || $hold eq ""} {
      puts "status_order: status\[$bit\]: no bound or no setup and hold check at [get_full_name $stage]"
      incr short
      continue
    }
    set bound [$end data_required_time]
    set fail_late [clock_arrival $register max]
    set margin [expr {$period + $done_early - $fail_late - $bound}]
    set window [expr {$setup + $hold}]
    set met [expr {$margin >= $window}]
    if {!$met} { incr short }
    if {$least eq "" || $margin - $window < $least} { set least [expr {$margin - $window}] }
    puts [format "status_order: status\[%d\] %s to %s: bound %.1f ps, launch clock %.1f ps, margin %.1f ps,\
      window %.1f ps (setup %.1f, hold %.1f) %s" $bit [get_full_name $register] [get_full_name $stage] \
      [expr {$bound * 1e12}] [expr {$fail_late * 1e12}] [expr {$margin * 1e12}] [expr {$window * 1e12}] \
      [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {$met ? "MET" : "SHORT"}]]
  }
  puts [format "status_order: %s, corner %s: 9 fail bits, least margin over the window %s, %s" $top $corner \
    [expr {$least eq "" ? "none" : [format "%.1f ps" [expr {$least * 1e12}]]}] [expr {$short ? "$short SHORT, FAILED" : "MET"}]]
  return [expr {$short == 0}]
}

if {[catch {run_status_order} met]} {
  puts "status_order: cannot run: $met"
  exit 2
}
exit [expr {$met ? 0 : 1}]
