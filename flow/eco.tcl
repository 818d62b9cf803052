source flow/common.tcl
source flow/closure.tcl
stage_hooks 11_eco

load_closure_stage 10_detail_route

# master, place and nets of a cell
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# the cells as the stage found them
proc record_cells {} {
  global cells_before
  array unset cells_before
  foreach inst [[ord::get_db_block] getInsts] {
    set cells_before([$inst getName]) [cell_state $inst]
  }
}

# cells within reach of a box (dbu): a changed cell also changes the pin access of the cells that abut it
proc cells_near {buckets bucket_size box} {
  lassign $box x_low y_low x_high y_high
  set found {}
  for {set bx [expr {$x_low / $bucket_size}]} {$bx <= $x_high / $bucket_size} {incr bx} {
    for {set by [expr {$y_low / $bucket_size}]} {$by <= $y_high / $bucket_size} {incr by} {
      if {![dict exists $buckets $bx,$by]} continue
      foreach inst [dict get $buckets $bx,$by] {
        set other [$inst getBBox]
        if {[$other xMax] < $x_low || [$other xMin] > $x_high || [$other yMax] < $y_low || [$other yMin] > $y_high} continue
        lappend found $inst
      }
    }
  }
  return $found
}

# nets on a cell that the ECO swapped, resized, moved, added or removed, or whose pins it connected anew, and
# the signal nets of the cells beside a swapped, resized, moved, added or removed cell
proc touched_nets {} {
  global cells_before
  array set left [array get cells_before]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create swapped 0 resized 0 moved 0 added 0 removed 0 reconnected 0]
  set touched [dict create]
  set changed_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [cell_state $inst] master location orient nets
    set changed {}
    if {![info exists left($name)]} {
      dict incr counts added
      set changed $nets
      lappend changed_boxes [$inst getBBox]
    } else {
      lassign $left($name) master_before location_before orient_before nets_before
      unset left($name)
      if {$master ne $master_before} {
        set same_cell [expr {[regsub {_[A-Z]+$} $master {}] eq [regsub {_[A-Z]+$} $master_before {}]}]
        dict incr counts [expr {$same_cell ? "swapped" : "resized"}]
        set changed [concat $nets $nets_before]
        lappend changed_boxes [$inst getBBox]
      } elseif {$location ne $location_before || $orient ne $orient_before} {
        dict incr counts moved
        set changed [concat $nets $nets_before]
        lappend changed_boxes [$inst getBBox]
      } else {
        foreach net $nets net_before $nets_before {
          if {$net ne $net_before} { lappend changed $net $net_before }
        }
        if {[llength $changed]} { dict incr counts reconnected }
      }
    }
    foreach net $changed {
      if {$net ne ""} { dict set touched $net 1 }
    }
  }
  foreach name [array names left] {
    dict incr counts removed
    foreach net [lindex $left($name) 3] {
      if {$net ne ""} { dict set touched $net 1 }
    }
  }

  # neighbours: one micron to either side in the row, and the rows above and below
  set bucket_size [expr {5 * $dbu}]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend buckets [expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}] $inst
  }
  set reach_x [expr {$dbu + $bucket_size}]
  set reach_y [expr {round(0.3 * $dbu)}]
  set neighbours [dict create]
  foreach box $changed_boxes {
    set query [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y - $bucket_size}] \
      [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $reach_y}]]
    foreach inst [cells_near $buckets $bucket_size $query] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $dbu || [$other xMin] > [$box xMax] + $dbu} continue
      if {[$other yMax] < [$box yMin] - $reach_y || [$other yMin] > [$box yMax] + $reach_y} continue
      dict set neighbours [$inst getName] 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
        dict set touched [$net getName] 1
      }
    }
  }
  puts "detailed_route: cells [join [lmap {kind count} $counts { list $kind $count }] {, }], [dict size $neighbours] cells beside them"
  return [dict keys $touched]
}

# the route keeps the wiring of the nets that the ECO left alone and removes it from the nets on changed cells,
# because the router computes pin access again and a wire kept on a swapped or moved cell can end where there is
# no longer an access point, on the changed cell or on one beside it (DRT-1231: top-6 on a scan input beside a new
# hold buffer, and the partition twice on the same flop's scan input, whose net no changed cell touches)
proc remove_touched_wires {} {
  set block [ord::get_db_block]
  set touched [touched_nets]
  set cleared 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts "detailed_route: wires of $cleared of [llength $touched] touched nets removed"
}

# the route runs in sessions of its own (flow/eco_route.tcl) from the placed ECO, and first removes the wires
# that flow/eco_contacts.py finds touching a pin across a box edge of the router's first iterations from the
# pin's access point, on which the route would stop with DRT-1231 (a pin without an access point): route-5's
# ECO stopped so three times in its third iteration, on one flop's scan input whose net no changed cell
# touches. Should the route stop with DRT-1231 all the same, the named pin's net and the other signal nets of its
# cell lose their wires too and the route runs again from the placed ECO, up to four times; any other stop
# ends the stage.
proc route_eco {} {
  global results reports
  set placed $results/11_eco_placed.odb
  write_db $placed
  set contacts $results/11_eco_contacts.txt
  exec openroad -no_init -no_splash -exit -python flow/eco_contacts.py $placed $contacts >@ stdout 2>@ stderr
  set channel [open $contacts]
  set cleared [split [string trim [read $channel]] \n]
  close $channel
  set block [ord::get_db_block]
  set clear_file $results/11_eco_clear.txt
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set channel [open $clear_file w]
    puts $channel [join $cleared \n]
    close $channel
    set log $results/logs/11_eco_route_$attempt.log
    set failed [catch {exec env FLOW_ECO_PLACED=$placed FLOW_ECO_ROUTED=$results/11_eco_rerouted.odb \
      FLOW_ECO_DRC=$reports/11_eco_drc.rpt FLOW_ECO_CLEAR_FILE=$clear_file \
      openroad -no_init -no_splash -exit flow/eco_route.tcl |& tee $log >@ stdout} message]
    if {!$failed} {
      puts "eco: routed in attempt $attempt with the wires of [llength $cleared] kept nets removed"
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\]? Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: the route stopped ($message), see $log"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: the route stopped on $pin, a pin of no cell" }
    set added 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set named [expr {[[$iterm getMTerm] getName] eq [string range $pin [expr {$slash + 1}] end]}]
      if {!$named && [$net getSigType] ni {SIGNAL RESET SCAN}} continue
      if {[$net getName] in $cleared} continue
      lappend cleared [$net getName]
      incr added
    }
    if {!$added} { error "eco: the route stopped again on $pin, whose nets were already cleared" }
    puts "eco: attempt $attempt stopped with DRT-1231 on $pin; the wires of $added nets on its cell are removed"
  }
  error "eco: the route stopped in each of four attempts"
}

record_cells
hook start

# timing from the extracted routing at each corner, extracted in a session of its own from the database
# as saved, so that this session keeps the router's patches
proc extract_corners {database} {
  global closure_corners corner_names results
  set names [lmap corner $closure_corners { dict get $corner_names $corner }]
  exec env FLOW_EXTRACT_DB=$database FLOW_EXTRACT_CORNERS=$names FLOW_EXTRACT_SPEF=$results/11_eco_%s.spef \
    openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach name $names {
    read_spef -corner $name $results/11_eco_$name.spef
  }
}
extract_corners $results/10_detail_route.odb
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# constants: synthesis leaves one tie cell for all of them, and in the partition it drove the 72 zeroed
# outputs of slot 1 (314 fF, 1.9 ns of slew), so every load gets a tie cell of its own here
proc shared_tie_nets {} {
  set shared 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} { incr shared }
    }
  }
  return $shared
}
set shared_ties [shared_tie_nets]
puts "eco: $shared_ties tie nets with more than one load"

# the routed database keeps incomplete guides, and the resizer's callbacks crash without global routes, so
# they are rebuilt first; the detailed wiring is not touched by this
if {$setup_before < 0 || $hold_before < 0 || $shared_ties} {
  global_route -allow_congestion
}

# a cell that drives a clock net: a path's pins run from the clock's source, and a faster clock buffer or gate on
# the launch side moves every flop under it (route-5's first routed ECO swapped the lane's gate and leaf buffer,
# and the skew over every sink went from 70.9 to 92.9 ps at SS)
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# setup misses: cells on the data part of the failing paths move to the fastest flavour of the same cell, whose
# layout has the same outline and pins, so the wiring stands (the resizer's own swaps also resized cells, which
# then overlapped); the clock tree is left as built
proc swap_failing_paths {flavour} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  for {set round 0} {$round < 100} {incr round} {
    set swapped_now 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
      foreach pin [[$path_end path] pins] {
        # ports on the path have no cell
        if {[catch {get_full_name [get_cells -of_objects $pin]} cell_name]} continue
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL" || [drives_clock $inst]} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
        set faster [$db findMaster $stem$flavour]
        if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} continue
        $inst swapMaster $faster
        incr swapped_now
      }
    }
    if {!$swapped_now} break
    incr count $swapped_now
  }
  return $count
}

set swapped 0
if {$setup_before < 0} {
  set swapped [swap_failing_paths SL]
  puts "eco: $swapped cells swapped to the SLVT flavour"
}

# shared ties, remaining setup misses and hold misses, the latter two counted again with the extracted
# parasitics read back after the swaps (the resizer's own estimate of the swapped nets read 24 ps less setup
# and 19 ps more hold): tie cells, sizing and delay buffers, then an incremental route of the touched nets
set rerouted 0
if {$swapped} {
  foreach corner $closure_corners {
    set name [dict get $corner_names $corner]
    read_spef -corner $name $results/11_eco_$name.spef
  }
}
set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_now < 0 || $hold_now < 0 || $shared_ties} {
  # the free bands are blocked before the incremental global route, so that neither router lays wires there
  # (the ECO's routes went through them when only the detailed route had them blocked: three M6 wires in the
  # abstract)
  set band_blockages [block_free_bands]
  global_route -start_incremental
  if {$shared_ties} {
    foreach tie [list $tie_low $tie_high] {
      lassign $tie cell pin
      repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$cell/$pin] 0]
    }
  }
  # setup misses that the swaps left: sizing and buffering, at the price of moving cells
  if {$setup_now < 0} {
    repair_timing -setup -skip_pin_swap
  }
  if {$hold_now < 0} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  remove_touched_wires
  unblock_free_bands $band_blockages
  route_eco
  set rerouted 1
}
if {$rerouted} {
  extract_corners $results/11_eco_rerouted.odb
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: after the ECO setup WNS %.1f ps, hold WNS %.1f ps" $setup_after $hold_after]

hook end
if {$rerouted} {
  # this session holds the placed ECO without its new wires; the routed database is the stage's result
  file copy -force $results/11_eco_rerouted.odb $results/11_eco.odb
} else {
  save_stage 11_eco
}
report_result 11_eco [dict create "swapped" $swapped rerouted $rerouted "DRC markers" [count_markers $reports/11_eco_drc.rpt]]
