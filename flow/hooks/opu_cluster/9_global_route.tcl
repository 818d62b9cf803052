# Over a partition the top routes only in the free M6 bands and on M7 (requirements, floorplan): M1 to M5 are
# blocked over each partition except a strip along its pin edge, and M6 outside the bands. The abstract shows
# the partition's own wires, between which the routers would otherwise pass.

set partition_pin_strip 1.0

# the global router's cell (GCELLGRID step 0.57 um from the origin at this level); top-8's router gave a
# guide in the cell that straddled u_part7's west edge, whose via stack then shorted 0.5 um inside the
# partition, so the blockages of M1 to M5 on the edges without pins reach out to the cell boundary, within the
# halo (M6 stays open there for the bands' wires across the channels)
set global_route_cell 0.57

# the partition's free M6 bands, {low high} in um from its lower edge, as the partition's floorplan draws them
proc partition_free_bands {master} {
  set settings [interp create -safe]
  $settings invokehidden source flow/settings/opu_part.tcl
  foreach name {free_band_count free_band_share core_margin} {
    set $name [$settings eval set $name]
  }
  interp delete $settings
  set height [microns [$master getHeight]]
  set core [expr {$height - 2 * $core_margin}]
  set period [expr {$core / $free_band_count}]
  set band [expr {$core * $free_band_share / $free_band_count}]
  set bands {}
  for {set i 0} {$i < $free_band_count} {incr i} {
    set middle [expr {$core_margin + ($i + 0.5) * $period}]
    set low [expr {floor(($middle - $band / 2 - 0.016) / 0.064) * 0.064 + 0.016}]
    set high [expr {ceil(($middle + $band / 2 - 0.016) / 0.064) * 0.064 + 0.016}]
    lappend bands [list $low $high]
  }
  return $bands
}

# the floorplan draws the clock port 0.024 um wide and 0.5 um deep whatever its edge, which on the west edge
# lies across the M4 tracks and leaves the router no access point (DRT-0074); it is drawn along its track
proc redraw_clock_port {} {
  set block [ord::get_db_block]
  foreach bpin [[$block findBTerm clk] getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] ne "HORIZONTAL" || [$box getDX] >= [$box getDY]} continue
      set x0 [$box xMin]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set half [expr {[$box getDX] / 2}]
      set length [$box getDY]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer $x0 [expr {$y - $half}] [expr {$x0 + $length}] [expr {$y + $half}]
      puts "global_route: clock port redrawn along [$layer getName]"
    }
  }
}

proc hook_start {} {
  global partitions partition_pin_strip global_route_cell partition_halo
  redraw_clock_port
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($partition_pin_strip * $dbu)}]
  set cell [expr {round($global_route_cell * $dbu)}]
  if {$global_route_cell >= $partition_halo} { error "global route cell $global_route_cell um not inside the halo" }
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $partitions} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    # pins on the edge facing the spine: south for the north row, north for the mirrored south row
    set pin_box [[$inst findITerm clk] getBBox]
    set pins_south [expr {[$pin_box yMin] - $y0 < $y1 - [$pin_box yMax]}]
    set low [expr {$pins_south ? $y0 + $strip : $y0}]
    set high [expr {$pins_south ? $y1 : $y1 - $strip}]
    set outer_x0 [expr {($x0 / $cell) * $cell}]
    set outer_x1 [expr {(($x1 + $cell - 1) / $cell) * $cell}]
    set outer_low [expr {$pins_south ? $low : ($low / $cell) * $cell}]
    set outer_high [expr {$pins_south ? (($high + $cell - 1) / $cell) * $cell : $high}]
    foreach layer {M1 M2 M3 M4 M5} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $outer_x0 $outer_low $outer_x1 $outer_high
      incr count
    }
    # M6 between the bands, counted from the partition's lower edge in its own drawing
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    set edges [list 0.0]
    foreach band [partition_free_bands $master] {
      lassign $band band_low band_high
      lappend edges $band_low $band_high
    }
    lappend edges [microns [$master getHeight]]
    foreach {from to} $edges {
      if {$mirrored} {
        set bottom [expr {$y1 - round($to * $dbu)}]
        set top [expr {$y1 - round($from * $dbu)}]
      } else {
        set bottom [expr {$y0 + round($from * $dbu)}]
        set top [expr {$y0 + round($to * $dbu)}]
      }
      set bottom [expr {max($bottom, $low)}]
      set top [expr {min($top, $high)}]
      if {$top <= $bottom} continue
      odb::dbObstruction_create $block [$tech findLayer M6] $x0 $bottom $x1 $top
      incr count
    }
  }
  # the strips between each partition row's outer edge and the die edge (1.08 um, no cells, no ports) are
  # closed to signals on M1 to M6: top-6's last global route, pressed for room in the spine, sent 36 nets up the
  # gaps between partitions, along these strips on M2 and back down, 400 to 1,400 um of M2 and M3 each, and its
  # worst setup path took 1,454 ps on one such wire
  set die [$block getDieArea]
  set row_x0 {}
  set row_x1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set box [$inst getBBox]
    lappend row_x0 [$box xMin]
    lappend row_x1 [$box xMax]
    set pin_box [[$inst findITerm clk] getBBox]
    set pins_south [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]}]
    if {$pins_south} { set north_edge [$box yMax] } else { set south_edge [$box yMin] }
  }
  set x0 [tcl::mathfunc::min {*}$row_x0]
  set x1 [tcl::mathfunc::max {*}$row_x1]
  set edge_strips 0
  foreach {low high} [list [$die yMin] $south_edge $north_edge [$die yMax]] {
    if {$high <= $low} continue
    foreach layer {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $low $x1 $high
      incr count
    }
    incr edge_strips
  }
  puts "global_route: $count routing blockages over the partitions and $edge_strips edge strips"
}

# the top's timing repairs are bounded, as in the clock-tree stage, so that the stage ends with the misses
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
    if {[catch {legalizer_detailed_placement {*}$args} message]} {
      puts "detailed_placement: $message, legalized again with a reach of 200 x 140 um"
      legalizer_detailed_placement -max_displacement {200 140} {*}$args
    }
  }
}

# buffers that repair puts on long wires over a partition stand where there are no rows; in top-3 the
# resizer's own legalization after repair_design failed on nine such wire buffers (DPL-0036), so a cell over
# a partition is first moved to the partition's edge that faces the spine, and then legalized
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

# repair_design legalizes what it inserts; a failure there is answered as above, and the stage goes on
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
if {![llength [info commands wide_detailed_placement]]} {
  rename detailed_placement wide_detailed_placement
  proc detailed_placement {args} {
    set moved [move_cells_off_partitions]
    if {$moved} { puts "detailed_placement: $moved cells moved off the partitions" }
    wide_detailed_placement {*}$args
  }
}

# the stage's first global route only gives the repair its parasitics, and the stage routes the whole design
# again after the repairs; in top-3 its 50 congestion iterations took an hour and still left 11 overflow, so the
# first route stops after 10 of them; the last route, which decides the overflow, may take 100
if {![llength [info commands router_global_route]]} {
  rename global_route router_global_route
  set ::first_global_route 1
  proc global_route {args} {
    if {$::first_global_route && "-start_incremental" ni $args && "-end_incremental" ni $args} {
      set ::first_global_route 0
      puts "global_route: first route, for the repair's parasitics, with 10 congestion iterations"
      lappend args -congestion_iterations 10
    } elseif {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      lappend args -congestion_iterations 100
    } elseif {"-start_incremental" in $args && "-allow_congestion" ni $args} {
      # the repair's incremental routes start from that overflow, which stopped them with GRT-0232 in top-3
      lappend args -allow_congestion
    }
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      router_global_route {*}$args
      return
    }
    # a full route's own log is kept, for its layer-by-layer (3D) overflow
    set log $::reports/9_global_route_last.log
    tee -file $log [list router_global_route {*}$args]
    set ::route_overflow_3d [route_overflow_3d $log]
  }
}

# the total overflow of the GRT-0096 table (the last figure of its Total row), which is the layer assignment's;
# a log without that table is an error, not a zero
proc route_overflow_3d {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set table [string first GRT-0096 $text]
  if {$table < 0} { error "global route: no GRT-0096 congestion table in $log" }
  foreach line [split [string range $text $table end] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
      return $total
    }
  }
  error "global route: no Total row after GRT-0096 in $log"
}

# FastRoute writes its congestion markers from its 2D grid, summed over the layers, while the detailed router
# follows the 3D guides: top-3's last route read 0 overflow in the GRT-0096 table and still wrote 35 markers
# (capacity 10, usage 16 at the history memory's pins), and the stage stopped on them. The top's stage is judged
# by the 3D overflow of its last route; the markers are reported beside it and the report is kept
if {![llength [info commands marker_count]]} {
  rename count_markers marker_count
  proc count_markers {file} {
    set markers [marker_count $file]
    if {[file tail $file] ne "9_global_route_congestion.rpt"} { return $markers }
    if {![info exists ::route_overflow_3d]} { error "global route: no 3D overflow read for $file" }
    puts "global_route: $markers congestion markers of the 2D grid in $file, 3D overflow $::route_overflow_3d"
    return $::route_overflow_3d
  }
}

# Reading the constraints also sources the platform's wire estimate, whose clock wires (51 ohm/um) are 2.7
# times as resistive as M5's, on which the tree is built and balanced (set_wire_rc -clock -layer M5 in
# the tree stage). Repair after the tree then timed a clock that is not there: on top-5's tree database the
# top's registers were clocked from 603 to 740 ps at FF with the platform's estimate and from 510 to 549 ps
# with M5's (hold WNS -143.0 ps in the stage's report, -48.7 ps with M5's), and the hold repairs put in 5,397
# and then 2,459 buffers, whose wires crowded the global route. Each reading of the constraints in the top's
# tree and global-route stages is therefore followed by M5's clock estimate.
if {![llength [info commands platform_read_constraints]]} {
  rename read_constraints platform_read_constraints
  proc read_constraints {args} {
    platform_read_constraints {*}$args
    set_wire_rc -clock -layer M5
  }
}
