source scripts/flat_design.tcl

# the span from the launch to the capture edge as the report gives it, or nothing for a path that is not
# timed between clock edges
proc requirement {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set report [sta::redirect_string_end]
  set edges [regexp -all -inline -line {^\s*\S+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)$} $report]
  if {[llength $edges] != 4} { return "" }
  return [expr {[lindex $edges 3] - [lindex $edges 1]}]
}

proc run_bist_mode_bound {} {
  set corner [setting BOUND_CORNER]
  set top [setting BOUND_TOP]

  # a hardened partition is read as its timing model
  set part_lib [setting BOUND_PART_LIB ""]
  if {$part_lib ne ""} {
    set part_lib [format $part_lib [dict get {SS slow FF fast} $corner]]
    if {![file exists $part_lib]} { error "timing model $part_lib not found" }
    read_liberty $part_lib
  }
  set instances [read_flat_design BOUND bist_mode_bound]

  # starts and the pins each group of paths must pass: the partition's own port, or the top's mode register
  # to each partition pin. The register is found before the constraints, whose case analysis would stop the
  # search short of it
  set port [get_ports -quiet bist_mode]
  if {[llength $port]} {
    set from $port
    set groups [list $top {}]
  } else {
    set net [get_nets -quiet bist_mode]
    if {[llength $net] != 1} { error "no net bist_mode in $top" }
    set from [get_fanin -to $net -flat -only_cells -startpoints_only]
    if {[llength $from] != 1} { error "bist_mode: the net is not driven from exactly one register" }
    set groups {}
    foreach pin [get_pins */bist_mode] {
      lappend groups [get_full_name $pin] $pin
    }
    if {![llength $groups]} { error "no partition pin bist_mode in $top" }
  }

  set ::env(SIGNOFF_MODE) bist
  set clocks [setting BOUND_CLOCKS propagated]
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc [setting BOUND_SDC]
  set extra_sdc [setting BOUND_EXTRA_SDC ""]
  if {$extra_sdc ne ""} {
    puts "bist_mode_bound: extra constraints $extra_sdc"
    read_sdc $extra_sdc
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } elseif {$clocks ne "ideal"} {
    error "BOUND_CLOCKS is $clocks, neither propagated nor ideal"
  }
  set period [get_property [get_clocks clk] period]

  puts "bist_mode_bound: $top[expr {[llength $instances] ? " with [llength $instances] partitions, flat" : ""}],\
    corner $corner, clk period [format %.1f $period] ps, from [get_full_name $from]"

  set faults 0
  set worst {}
  dict for {group through} $groups {
    set options [list -from $from -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
    if {[llength $through]} { lappend options -through $through }
    set ends [find_timing_paths {*}$options]

    # the engine's registers are those that also take bist_start, and the memory multiplexers end at the
    # memories' inputs
    set start_source [get_ports -quiet bist_start]
    if {[llength $through]} { set start_source [get_pins -quiet [string map {/bist_mode /bist_start} $group]] }
    set engine {}
    if {[llength $start_source]} {
      foreach cell [get_fanout -from $start_source -flat -only_cells -endpoints_only] {
        dict set engine [get_full_name $cell] 1
      }
    }

    # every endpoint that bist_mode reaches in this mode must have a timed path
    set fanout {}
    foreach pin [get_fanout -from [expr {[llength $through] ? $through : $from}] -flat -endpoints_only] {
      dict set fanout [get_full_name $pin] 1
    }

    set paths 0
    set unconstrained 0
    set wrong 0
    set engine_paths 0
    set memory_paths 0
    set pin_paths 0
    foreach end $ends {
      incr paths
      set pin [$end pin]
      set name [get_full_name $pin]
      if {[$end is_unconstrained]} {
        incr unconstrained
        if {$unconstrained <= 3} { puts "bist_mode_bound: $group: unconstrained path to $name" }
        continue
      }
      dict unset fanout $name
      set required [requirement $end]
      if {$required eq "" || abs($required - 2 * $period) > 0.01} {
        incr wrong
        if {$wrong <= 3} {
          puts "bist_mode_bound: $group: $name timed over [expr {$required eq "" ? "no clock edges" : "$required ps"}]"
        }
      }
      set cell [get_cells -of_objects $pin]
      if {[dict exists $engine [get_full_name $cell]]} { incr engine_paths }
      if {[string match fakeram* [get_property $cell ref_name]]} { incr memory_paths }
      if {[llength $through] && $name eq $group} { incr pin_paths }
      set slack [$end slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [[[$end path] start_path] pin]] $name [$end data_required_time] $required]
      }
    }

    # on a partition's timing model the path ends at its pin, and flat it reaches the engine and the memories
    if {[llength $through] && ![llength $instances]} {
      set reached [expr {$pin_paths > 0}]
      set found "$pin_paths at the pin"
    } else {
      set reached [expr {$engine_paths > 0 && $memory_paths > 0}]
      set found "$engine_paths to engine registers, $memory_paths to memory inputs"
    }
    set untimed [dict size $fanout]
    foreach name [lrange [dict keys $fanout] 0 2] { puts "bist_mode_bound: $group: no timed path to $name" }
    puts "bist_mode_bound: $group: $paths setup paths, $found, $unconstrained unconstrained,\
      $wrong not over two periods, $untimed loads without a timed path"
    if {!$reached || $unconstrained || $wrong || $untimed} {
      puts "bist_mode_bound: $group: FAILED"
      incr faults
    }
  }

  if {$worst ne {}} {
    lassign $worst slack start end required span
    puts [format "bist_mode_bound: worst path from %s to %s, over %.1f ps, required %.1f ps, slack %.1f ps" \
      $start $end $span [sta::time_sta_ui $required] [sta::time_sta_ui $slack]]
  }
  puts "bist_mode_bound: $top, corner $corner: [expr {[llength $port] ? "the bist_mode port" : "[dict size $groups] partition pins"}],\
    [expr {$faults ? "$faults FAILED" : "MET"}]"
  return [expr {$faults == 0}]
}

if {[catch {run_bist_mode_bound} met]} {
  puts "bist_mode_bound: cannot run: $met"
  exit 2
}
exit [expr {$met ? 0 : 1}]
