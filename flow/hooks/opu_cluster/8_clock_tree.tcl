# The top's clock tree (architecture, clock plan; requirement R12): the partitions' clock pins are taken off
# the clock net while the tree of the top's own registers is built, and are then reached by a trunk of their
# own that starts at the clock port. The top's tree is delayed at its root until its registers' mean arrival
# equals the partition pins' mean arrival plus the partition's mean insertion delay, so that the flops inside
# the partitions and the top's flops are clocked together and the partition's port budgets, which count from
# its own mean arrival, hold at the top.

set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_delay_cell BUFx4_ASAP7_75t_L
set trunk_spacing 100.0

proc hook_before_tree {} {
  global partitions
  set ::partition_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} continue
    $pin disconnect
    lappend ::partition_clock_pins $pin
  }
  puts "clock: [llength $::partition_clock_pins] partition clock pins off the net while the top's tree is built"
}

# mean of the partition's smallest and largest insertion delay in its slow timing view, in ps
proc partition_insertion_delay {} {
  global partition_views
  set delays {}
  foreach {name lef lib} $partition_views {
    set channel [open [format $lib slow]]
    set text [read $channel]
    close $channel
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
      if {![regexp $pattern $text -> value]} {
        error "no $kind rise value in [format $lib slow]"
      }
      lappend delays $value
    }
  }
  return [expr {([tcl::mathfunc::min {*}$delays] + [tcl::mathfunc::max {*}$delays]) / 2.0}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc place_beside {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# the late rising arrival at SS (the later of the loaded corners), averaged over the given pins, in ps
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { error "no clock arrival at [llength $pins] pins" }
  return [expr {$sum / $count}]
}

proc top_register_clock_pins {} {
  global partitions
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref] || $ref in $partitions} continue
    lappend pins $pin
  }
  return $pins
}

# a buffer between the driver's net and the given loads, on a new net; returns the buffer
proc buffer_loads {master name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  place_beside $buffer $x $y
  return $buffer
}

# the trunk's taps: one buffer for each column of partition clock pins, driving the pins above and below it
proc column_taps {pins} {
  set columns {}
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend columns $x $pin
  }
  return [lsort -integer -stride 2 -index 0 $columns]
}

proc new_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_beside $buffer $x $y
  return $output
}

# the leaf that a flop hangs on: the pin of the clock gate or tree buffer that drives its clock, if the
# tree above it reaches the clk port; delay is inserted ahead of that pin
proc clock_leaf_pin {iterm} {
  set leaf [driver_of [$iterm getNet]]
  if {$leaf eq ""} { return "" }
  set current $leaf
  for {set depth 0} {$current ne "" && $depth < 128} {incr depth} {
    set master [[$current getMaster] getName]
    if {[string match ICG* $master]} {
      set input [[$current findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set input [[$current findITerm A] getNet]
    } else {
      return ""
    }
    if {[llength [$input getBTerms]]} {
      # the test clock's flops are left alone
      if {[[lindex [$input getBTerms] 0] getName] ne "clk"} { return "" }
      break
    }
    set current [driver_of $input]
  }
  set master [[$leaf getMaster] getName]
  return [$leaf findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# the clock gates' and tree buffers' input pins above a pin, nearest first
proc branch_ancestors {pin} {
  set ancestors {}
  set current [driver_of [$pin getNet]]
  for {set depth 0} {$current ne "" && $depth < 128} {incr depth} {
    set master [[$current getMaster] getName]
    if {[string match ICG* $master]} {
      set clock [$current findITerm CLK]
      lappend ancestors $clock
      set current [driver_of [$clock getNet]]
      continue
    }
    if {![string match BUF* $master]} break
    set input [$current findITerm A]
    lappend ancestors $input
    set current [driver_of [$input getNet]]
  }
  return $ancestors
}

# the tree builder balances the gated branches coarsely (the top's flops spread over about 600 ps after it),
# so each leaf of the tree that is early on average gets delay cells ahead of its buffer or clock gate; a
# clock gate above several leaves takes the delay that all of them can take, ahead of the leaves, so that
# no leaf is pushed past the latest
proc balance_clock_branches {} {
  global trunk_delay_cell
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match fakeram* $name]} {
      set pin clk
    } elseif {[[$inst getMaster] isSequential] && ![string match DLL* $name] && ![string match ICG* $name]} {
      set pin CLK
    } else {
      continue
    }
    set clock [$inst findITerm $pin]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set leaf [clock_leaf_pin $clock]
    if {$leaf eq ""} continue
    dict lappend leaves $leaf [get_pins [$inst getName]/$pin]
  }
  # nodes: the leaves and the clock gates above them; each keeps its first pin as key, while the head of its
  # delay chain moves as cells are added
  set depth {}
  set descendants {}
  set heads {}
  # a leaf buffer can drive clock gates as well as flops, so the leaves above a leaf count as its gates too
  set above_of {}
  dict for {leaf pins} $leaves {
    set above {}
    foreach pin [branch_ancestors $leaf] {
      if {[dict exists $leaves $pin] || [string match ICG* [[[$pin getInst] getMaster] getName]]} { lappend above $pin }
    }
    dict set above_of $leaf $above
  }
  dict for {leaf above} $above_of {
    dict set depth $leaf [llength $above]
    dict set heads $leaf $leaf
    foreach gate $above {
      dict lappend descendants $gate $leaf
      if {![dict exists $depth $gate]} {
        dict set depth $gate [expr {[llength $above] - [lsearch -exact $above $gate] - 1}]
        dict set heads $gate $gate
      }
    }
  }
  set order [lsort -command {apply {{a b} {
    upvar 1 depth depth
    expr {[dict get $depth $a] - [dict get $depth $b]}
  }}} [dict keys $heads]]
  set inserted 0
  set flop_heads {}
  # each pass measures every leaf's mean arrival at SS and at FF, as sign-off does (midway between early and
  # late), and brings each leaf towards the latest by delay cells ahead of it or of a gate above it. Wires
  # slow down less than cells from FF to SS, so no one count suits both corners: a leaf's latency is taken in
  # cells at each corner and averaged. The delay of one cell at each corner is measured after each pass, and a
  # count is rounded up only from a quarter of a cell, since a leaf pushed past the latest moves the target.
  # In top-1 the passes aimed at SS alone and a fixed cell delay, and left the leaf means 92 ps apart at SS.
  set cell_delay [dict create slow 28.0 fast 16.3]
  for {set pass 0} {$pass < 10} {incr pass} {
    set means {}
    dict for {leaf pins} $leaves { dict set means $leaf [corner_means $pins] }
    foreach corner {slow fast} {
      set values [lmap {leaf mean} $means { dict get $mean $corner }]
      puts [format "clock: pass %d, %d leaves under %d gates, %s mean arrivals from %.1f to %.1f ps" $pass \
        [dict size $leaves] [expr {[dict size $heads] - [dict size $leaves]}] $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    # the leaf that is latest by this one measure takes no cell, so the target stays where it is
    set cells_of {}
    dict for {leaf mean} $means {
      set cells 0.0
      foreach corner {slow fast} {
        set cells [expr {$cells + [dict get $mean $corner] / [dict get $cell_delay $corner] / 2.0}]
      }
      dict set cells_of $leaf $cells
    }
    set target [tcl::mathfunc::max {*}[dict values $cells_of]]
    set need [dict map {leaf cells} $cells_of { expr {$target - $cells} }]
    set added 0
    set placed {}
    foreach node $order {
      set allowed 1e9
      if {[dict exists $need $node]} { set allowed [dict get $need $node] }
      if {[dict exists $descendants $node]} {
        foreach below [dict get $descendants $node] { set allowed [expr {min($allowed, [dict get $need $below])}] }
      }
      set cells [expr {min(24, int(floor($allowed + 0.25)))}]
      if {$cells <= 0} continue
      set load [dict get $heads $node]
      lassign [[$node getInst] getLocation] x y
      for {set i 0} {$i < $cells} {incr i} {
        set delay [buffer_loads $trunk_delay_cell clkbuf_branch_delay_$inserted [$load getNet] [list $load] $x $y]
        lappend placed [$delay getName]
        set load [$delay findITerm A]
        incr inserted
        incr added
      }
      dict set heads $node $load
      if {[dict exists $need $node]} { dict set need $node [expr {[dict get $need $node] - $cells}] }
      if {[dict exists $descendants $node]} {
        foreach below [dict get $descendants $node] { dict set need $below [expr {[dict get $need $below] - $cells}] }
      }
    }
    # a leaf that also drives later gates or leaves can take only what they can; the rest goes ahead of its
    # own flops alone, on a chain of their own
    dict for {leaf pins} $leaves {
      if {![dict exists $descendants $leaf]} continue
      set cells [expr {min(24, int(floor([dict get $need $leaf] + 0.25)))}]
      if {$cells <= 0} continue
      if {[dict exists $flop_heads $leaf]} {
        set loads [list [dict get $flop_heads $leaf]]
      } else {
        set leaf_inst [$leaf getInst]
        set output [$leaf_inst findITerm [expr {[string match ICG* [[$leaf_inst getMaster] getName]] ? "GCLK" : "Y"}]]
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          set name [[[$iterm getInst] getMaster] getName]
          if {[string match ICG* $name] || [string match DLL* $name] || [string match BUF* $name]} continue
          if {[[$iterm getMTerm] getName] in {CLK clk}} { lappend loads $iterm }
        }
        if {![llength $loads]} continue
      }
      lassign [[$leaf getInst] getLocation] x y
      for {set i 0} {$i < $cells} {incr i} {
        set delay [buffer_loads $trunk_delay_cell clkbuf_branch_delay_$inserted [[lindex $loads 0] getNet] $loads $x $y]
        lappend placed [$delay getName]
        set loads [list [$delay findITerm A]]
        incr inserted
        incr added
      }
      dict set flop_heads $leaf [lindex $loads 0]
      dict set need $leaf [expr {[dict get $need $leaf] - $cells}]
    }
    if {!$added} break
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    estimate_parasitics -placement
    set cell_delay [delay_cell_delay $placed $cell_delay]
    puts [format "clock: pass %d added %d delay cells, %.1f ps each at SS and %.1f at FF" $pass $added \
      [dict get $cell_delay slow] [dict get $cell_delay fast]]
  }
  set spread {}
  dict for {leaf pins} $leaves {
    dict for {corner mean} [corner_means $pins] { dict lappend spread $corner $mean }
  }
  puts [format "clock: %d delay cells on the tree; leaf means from %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $inserted \
    [tcl::mathfunc::min {*}[dict get $spread slow]] [tcl::mathfunc::max {*}[dict get $spread slow]] \
    [tcl::mathfunc::min {*}[dict get $spread fast]] [tcl::mathfunc::max {*}[dict get $spread fast]]]
}

# mean arrival of the given clock pins at each corner, {slow ps fast ps}, midway between early and late as
# sign-off measures it (its port-budget helper, which the constraints source)
proc corner_means {pins} {
  sta::worst_slack_cmd max
  set sums {}
  set count 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk]} continue
    dict for {corner seconds} [dict get $times clk] { dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $seconds * 1e12}] }
    incr count
  }
  if {!$count} { error "no clock arrival at [llength $pins] pins" }
  return [dict map {corner sum} $sums { expr {$sum / $count} }]
}

# the mean delay of the named delay cells at each corner, input to output, from their pins' arrivals; the
# previous figures stand where there are none
proc delay_cell_delay {names previous} {
  set sums {}
  set count 0
  foreach name [lrange $names 0 199] {
    set in [corner_means [list [get_pins $name/A]]]
    set out [corner_means [list [get_pins $name/Y]]]
    dict for {corner time} $out { dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time - [dict get $in $corner]}] }
    incr count
  }
  if {!$count} { return $previous }
  return [dict map {corner sum} $sums { expr {$sum / $count} }]
}

proc hook_after_tree {} {
  global trunk_buffer trunk_delay_cell trunk_spacing
  estimate_parasitics -placement
  balance_clock_branches
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [port_net clk]
  set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
  # the top's tree: what the port drives now
  set top_loads [$clock_net getITerms]

  # the trunk runs east along the middle of the spine from beside the port, with a repeater at most every
  # trunk_spacing and one at each column of partition clock pins, which feeds that column's tap buffer
  set columns [column_taps $::partition_clock_pins]
  set spine_y 0
  foreach pin $::partition_clock_pins {
    set box [$pin getBBox]
    set spine_y [expr {$spine_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $::partition_clock_pins]}]
  }
  set spine_y [expr {round($spine_y)}]
  set x [expr {[$port_box xMax] + 22 * $dbu}]
  set net [new_clock_buffer $trunk_buffer clkbuf_trunk_0 $clock_net $x $spine_y]
  set repeaters 1
  set taps {}
  foreach {column pins} $columns {
    while {$column - $x > $trunk_spacing * $dbu} {
      set x [expr {$x + round($trunk_spacing * $dbu)}]
      set net [new_clock_buffer $trunk_buffer clkbuf_trunk_$repeaters $net $x $spine_y]
      incr repeaters
    }
    set x $column
    set net [new_clock_buffer $trunk_buffer clkbuf_trunk_$repeaters $net $x $spine_y]
    incr repeaters
    set tap [new_clock_buffer $trunk_buffer clkbuf_tap_[llength $taps] $net $x $spine_y]
    foreach pin $pins { $pin connect $tap }
    lappend taps [$block findInst clkbuf_tap_[llength $taps]] $pins
  }
  global_connect
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  estimate_parasitics -placement

  # the taps nearer the port are early: delay cells ahead of each until it is within half a cell of the latest
  set latest 0.0
  foreach {tap pins} $taps {
    set pin_list [lmap pin $pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
    set latest [expr {max($latest, [mean_arrival $pin_list])}]
  }
  set added 0
  foreach {tap pins} $taps {
    set pin_list [lmap pin $pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
    set stage_delay 0.0
    set load [$tap findITerm A]
    while {$added < 64} {
      set gap [expr {$latest - [mean_arrival $pin_list]}]
      if {$gap <= max($stage_delay / 2, 1.0)} break
      lassign [$tap getLocation] tap_x tap_y
      set delay [buffer_loads $trunk_delay_cell clkbuf_tap_delay_$added [$load getNet] [list $load] $tap_x $tap_y]
      set load [$delay findITerm A]
      incr added
      estimate_parasitics -placement
      set stage_delay [expr {$gap - ($latest - [mean_arrival $pin_list])}]
    }
  }
  puts [format "clock: trunk of %d repeaters, %d taps, %d delay cells to balance the taps" $repeaters [expr {[llength $taps] / 2}] $added]

  set partition_pins [lmap pin $::partition_clock_pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
  set registers [top_register_clock_pins]
  set insertion [partition_insertion_delay]
  # gap: how much later the top's registers should be clocked than they are
  set gap [expr {[mean_arrival $partition_pins] + $insertion - [mean_arrival $registers]}]
  puts [format "clock: partition pins at %.1f ps, insertion %.1f ps, top registers at %.1f ps, gap %.1f ps" \
    [mean_arrival $partition_pins] $insertion [mean_arrival $registers] $gap]

  # delay cells at the root of whichever side is early, one at a time, until the next would overshoot
  if {$gap > 0} {
    set early_loads $top_loads
    set sign 1
  } else {
    set early_loads [list [[$block findInst clkbuf_trunk_0] findITerm A]]
    set sign -1
  }
  set added 0
  set stage_delay 0.0
  while {$added < 64 && $sign * $gap > $stage_delay / 2} {
    set net [[lindex $early_loads 0] getNet]
    set first [[lindex $early_loads 0] getInst]
    lassign [$first getLocation] load_x load_y
    set delay [buffer_loads $trunk_delay_cell clkbuf_delay_$added $net $early_loads $load_x $load_y]
    set early_loads [list [$delay findITerm A]]
    incr added
    estimate_parasitics -placement
    set new_gap [expr {[mean_arrival $partition_pins] + $insertion - [mean_arrival $registers]}]
    set stage_delay [expr {abs($gap - $new_gap)}]
    set gap $new_gap
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock: %d delay cells; partition pins at %.1f ps, top registers at %.1f ps, gap %.1f ps" $added \
    [mean_arrival $partition_pins] [mean_arrival $registers] \
    [expr {[mean_arrival $partition_pins] + $insertion - [mean_arrival $registers]}]]
}

# the top's timing repairs are bounded, so that the stage ends with the misses that sizing and buffering
# cannot close (in a trial tree, gated branches up to 300 ps apart left hold -239 ps and setup -339 ps over
# 1,390 endpoints); the misses go to the ECO and sign-off. The bound was 3% of the cells in top-1, whose hold
# repair stopped at it with 14,912 endpoints missing (RSZ-0060); the fabric inputs alone want about 60 ps each
# at FF, since the 5% derates on a tree of about 600 ps there leave that between the early launch at the
# reference register and the late capture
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

# the shared search for a memory's leaf takes a tree that reaches any port, which serves the partition, whose
# only clock is clk; at the top it hung the history memory on the test clock's tree (top-1: "a sibling of
# clkbuf_3_7__f_tck"), and the memory test through the TAP then read 21 of the history memory's 320 words. Here
# a leaf counts only if its tree reaches the clk port.
proc ungated_buffer {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set current $driver
  for {set depth 0} {$current ne "" && $depth < 64} {incr depth} {
    if {![string match BUF* [[$current getMaster] getName]]} { return "" }
    set input [[$current findITerm A] getNet]
    set ports [$input getBTerms]
    if {[llength $ports]} { return [expr {[[lindex $ports 0] getName] eq "clk" ? $driver : ""}] }
    set current ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set current [$iterm getInst] }
    }
  }
  return ""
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
