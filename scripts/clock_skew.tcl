# skew is the latest minus the earliest arrival of the clock's rising edge at every sink it reaches through the
# tree and its clock gates (flip-flops and memory clock pins), at one corner, from late arrivals without the OCV
# derate; latches are left out, and across the cluster every partition's sinks count with the top's

source scripts/flat_design.tcl

proc spread {pins} {
  set earliest ""
  set latest ""
  set unreached 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { set arrival [sta::time_ui_sta $arrival] }
    if {$arrival eq "" || abs($arrival) > 1} {
      incr unreached
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  }
  return [list $earliest $latest $unreached]
}

proc run_clock_skew {} {
  set corner [setting SKEW_CORNER]
  set top [setting SKEW_TOP]
  set part [setting SKEW_PART ""]
  set clock_name [setting SKEW_CLOCK clk]
  set limit_ps [setting SKEW_LIMIT_PS]
  set instances [read_flat_design SKEW clock_skew]

  # mission mode, every clock propagated, derates off
  set ::env(SIGNOFF_MODE) func
  read_sdc [setting SKEW_SDC]
  set clock [get_clocks $clock_name]
  if {[llength $clock] != 1} { error "clock $clock_name not found" }
  set_propagated_clock [all_clocks]
  unset_timing_derate

  set flops {}
  set memories {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend memories $pin
    } else {
      lappend flops $pin
    }
  }
  if {[llength $flops] < 2} { error "[llength $flops] flip-flop clock pins on $clock_name" }
  set sinks [concat $flops $memories]

  lassign [spread $sinks] earliest latest unreached
  if {$unreached > 0} { error "$unreached of [llength $sinks] clock sinks have no arrival" }
  set skew_ps [expr {([lindex $latest 0] - [lindex $earliest 0]) * 1e12}]
  puts [format "clock_skew: earliest %.1f ps at %s" [expr {[lindex $earliest 0] * 1e12}] [lindex $earliest 1]]
  puts [format "clock_skew: latest %.1f ps at %s" [expr {[lindex $latest 0] * 1e12}] [lindex $latest 1]]
  foreach {kind pins} [list flip-flops $flops "memory clock pins" $memories] {
    if {![llength $pins]} continue
    lassign [spread $pins] kind_earliest kind_latest
    puts [format "clock_skew: %d %s from %.1f to %.1f ps" [llength $pins] $kind \
      [expr {[lindex $kind_earliest 0] * 1e12}] [expr {[lindex $kind_latest 0] * 1e12}]]
  }
  # each part's own window
  if {[llength $instances]} {
    set groups [dict create top {}]
    foreach pin $sinks {
      set name [get_full_name $pin]
      set group top
      foreach instance $instances {
        if {[string first $instance/ $name] == 0} { set group $instance }
      }
      dict lappend groups $group $pin
    }
    dict for {group pins} $groups {
      lassign [spread $pins] group_earliest group_latest
      puts [format "clock_skew: %s, %d sinks from %.1f to %.1f ps" [expr {$group eq "top" ? "the top's own" : $group}] \
        [llength $pins] [expr {[lindex $group_earliest 0] * 1e12}] [expr {[lindex $group_latest 0] * 1e12}]]
    }
  }
  set met [expr {$skew_ps <= $limit_ps}]
  puts [format "clock_skew: %s%s, corner %s: %d sinks (%d flip-flops, %d memories), skew %.1f ps (limit %s ps) %s" $top \
    [expr {$part ne "" ? " with [llength $instances] $part, flat" : ""}] $corner [llength $sinks] [llength $flops] \
    [llength $memories] $skew_ps $limit_ps \
    [expr {$met ? "MET" : "MISSED"}]]
  return $met
}

if {[catch {run_clock_skew} met]} {
  puts "clock_skew: cannot run: $met"
  exit 2
}
exit [expr {$met ? 0 : 1}]
