# the ECO's timing repairs are bounded, as in the clock-tree stage, so that the stage ends with the misses
# that sizing and buffering cannot close, at 10% of the cells; hold repair may use the kit's hold buffers
if {![llength [info commands resizer_repair_timing]]} {
  rename repair_timing resizer_repair_timing
  proc repair_timing {args} {
    set index [lsearch -exact $args -max_buffer_percent]
    if {$index >= 0} { set args [lreplace $args $index [expr {$index + 1}]] }
    # hold repair may use the kit's hold buffers, which the platform bars with every *xp* cell: at FF a
    # HB4xp67 gives 34 ps in the area of a BUFx4, which gives 18 (the fabric inputs want about 60 ps each)
    set hold [expr {"-hold" in $args}]
    set hold_buffers [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    if {$hold} { unset_dont_use $hold_buffers }
    # the buffer limit ends hold repair with RSZ-0060; the stage goes on with the misses that are left
    # setup repair starts from the routed wires' slews: top-4's global-route stage left 128 slew violations
    # (up to 635 ps against 320) after its setup repair, on placement parasitics, had removed 99 buffers, and
    # those buffers stay in here
    if {"-setup" in $args} {
      repair_design
      lappend args -skip_buffer_removal
    }
    set failed [catch {resizer_repair_timing -max_iterations 400 -max_buffer_percent 10 {*}$args} message]
    if {$hold} { set_dont_use $hold_buffers }
    if {$failed && ![string match *RSZ-0060* $message]} { error $message }
  }
}

# repair puts buffers on long wires over the partitions, beyond the legalizer's default reach (DPL-0036 on
# eight wire buffers after the global route's repair_design); a failed legalization is run again with the
# reach that the placement stage uses
if {![llength [info commands legalizer_detailed_placement]]} {
  rename detailed_placement legalizer_detailed_placement
  proc detailed_placement {args} {
    set moved [move_cells_off_partitions]
    if {$moved} { puts "detailed_placement: $moved cells moved off the partitions" }
    if {[catch {legalizer_detailed_placement {*}$args} message]} {
      puts "detailed_placement: $message, legalized again with a reach of 200 x 140 um"
      legalizer_detailed_placement -max_displacement {200 140} {*}$args
    }
  }
}

# the ECO's first global route only gives the resizer global routes to work with (the detailed wiring stands,
# and only the nets that the ECO touches are routed again); at the top its congestion iterations took about
# 40 minutes in the global-route stage, so this route runs without them and may keep overflow, which the
# detailed router resolves on the touched nets
if {![llength [info commands router_global_route]]} {
  rename global_route router_global_route
  proc global_route {args} {
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      puts "global_route: ECO route for the resizer, without congestion iterations"
      lappend args -congestion_iterations 0
      if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
    }
    router_global_route {*}$args
  }
}

# the global-route stage's hook holds the same procedure; it is repeated here, since a stage's digest counts only
# its own hook, and moves a cell that stands over a partition to the partition's edge that faces the spine
proc move_cells_off_partitions {} {
  global partitions
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      set box [$inst getBBox]
      set pin_box [[$inst findITerm clk] getBBox]
      set pins_south [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]}]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins_south]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 pins_south
      if {$x < $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
      # the spine lies below a partition whose pins face south, above one whose pins face north
      set y [expr {$pins_south ? $y0 - $height : $y1}]
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  return $moved
}

# repair_design legalizes what it inserts; buffers on long wires over a partition, where there are no rows,
# are moved to the partition's edge that faces the spine and legalized with the wider reach (as in the
# global-route stage)
if {![llength [info commands resizer_repair_design]]} {
  rename repair_design resizer_repair_design
  proc repair_design {args} {
    if {[catch {resizer_repair_design {*}$args} message]} {
      if {![string match *DPL-0036* $message]} { error $message }
      puts "repair_design: $message; [move_cells_off_partitions] cells moved off the partitions and legalized again"
      legalizer_detailed_placement -max_displacement {200 140}
    }
  }
}

# the ECO's route at the top gets twelve threads, pinned so that the run repeats, and ends after the
# detailed-routing stage's ten iterations
if {![llength [info commands router_detailed_route]]} {
  rename detailed_route router_detailed_route
  proc detailed_route {args} {
    set_thread_count 12
    set index [lsearch -exact $args -droute_end_iter]
    if {$index >= 0} { set args [lreplace $args $index [expr {$index + 1}]] }
    router_detailed_route -droute_end_iter 10 {*}$args
  }
}
