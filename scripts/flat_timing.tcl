source scripts/flat_design.tcl

proc run_flat_timing {} {
  set mode [setting FLAT_MODE]
  set instances [read_flat_design FLAT flat_timing]

  # the mode's constraints, with the clock trees as built; before the trees exist, with ideal clocks. The port
  # budgets count from the mean clock arrival (at_mean_arrival), which sees the trees only once the clocks are
  # propagated, so the constraints are read with the trees marked as built
  set ::env(SIGNOFF_MODE) $mode
  set clocks [setting FLAT_CLOCKS propagated]
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc [setting FLAT_SDC]
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {$clocks eq "ideal"} {
    puts "flat_timing: ideal clocks: no clock tree yet"
  } else {
    error "FLAT_CLOCKS is $clocks, neither propagated nor ideal"
  }

  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {$setup > 1e-6 || $hold > 1e-6} { error "no constrained setup or hold path" }
  set setup_ps [format %.1f [expr {$setup * 1e12}]]
  set hold_ps [format %.1f [expr {$hold * 1e12}]]
  set setup_tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  set hold_tns [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  set met [expr {$setup >= 0 && $hold >= 0}]
  set top [setting FLAT_TOP]
  set part [setting FLAT_PART ""]
  puts "flat_timing: $top[expr {$part ne "" ? " with [llength $instances] $part" : ""}], mode $mode,\
    corner [setting FLAT_CORNER]: setup $setup_ps ps (TNS $setup_tns), hold $hold_ps ps (TNS $hold_tns)\
    [expr {$met ? "MET" : "MISSED"}]"
  foreach {side slack} [list max $setup min $hold] {
    if {$slack < 0} {
      report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1
    }
  }
  return $met
}

if {[catch {run_flat_timing} met]} {
  puts "flat_timing: cannot run: $met"
  exit 2
}
exit [expr {$met ? 0 : 1}]
