proc partition_index {inst} {
  if {![regexp {(\d+)$} [$inst getName] -> index]} { error "no index in partition [$inst getName]" }
  return $index
}

# instance patterns take brackets as written in names, and * and ? as wildcards
proc name_pattern {pattern} {
  string map {[ \\[ ] \\]} $pattern
}

proc matching_instances {pattern} {
  set pattern [name_pattern $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  return $found
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [[$inst getMaster] isSequential]} {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL"} { return $pin }
  }
  return ""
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

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# slice sinks on clk: the clock gates and ungated registers of the slice of partition index
proc slice_sinks {index} {
  global slice_registers
  set clock_net [port_net clk]
  set sinks {}
  foreach pattern $slice_registers {
    foreach inst [matching_instances [format $pattern $index]] {
      set clock [clock_input $inst]
      if {$clock ne "" && [$clock getNet] eq $clock_net} { lappend sinks $clock }
    }
  }
  return $sinks
}

proc hook_before_tree {} {
  global partitions slice_registers trunk_buffer
  set block [ord::get_db_block]
  set clock_net [port_net clk]
  set ::partition_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} continue
    $pin disconnect
    lappend ::partition_clock_pins $pin
  }
  puts "clock: [llength $::partition_clock_pins] partition clock pins off the net while the top's tree is built"

  # each slice gets a root buffer, under which the tree builder clusters the slice as it does a gated branch
  set ::slice_roots {}
  if {![llength $slice_registers]} {
    puts "clock: no slice stage named in the settings"
    return
  }
  foreach pin $::partition_clock_pins {
    set partition [$pin getInst]
    set index [partition_index $partition]
    set sinks [slice_sinks $index]
    if {![llength $sinks]} { error "clock: no clock gate or register of slice $index on clk ($slice_registers)" }
    lassign [centroid $sinks] x y
    set root [buffer_loads $trunk_buffer clkbuf_slice_$index $clock_net $sinks $x $y]
    dict set ::slice_roots [$partition getName] $root
    puts "clock: slice $index, [llength $sinks] sinks under [$root getName]"
  }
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

proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $buffer
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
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

# the trunk from the port to the root of the column tree, and from each node to its children, with a
# repeater at least every trunk_spacing; returns the net at x
proc trunk_run {net from to y} {
  global trunk_buffer trunk_spacing
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stages [expr {max(1, int(ceil(abs($to - $from) / ($trunk_spacing * $dbu))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from + ($to - $from) * $stage / double($stages)}]
    set net [new_clock_buffer $trunk_buffer clkbuf_trunk_$::trunk_count $net $x $y]
    incr ::trunk_count
  }
  return $net
}

# a node at the middle of the outermost columns, and equal branches to the two halves below it; the taps
# end the branches, one per column; returns {column_x tap_net ...}
proc column_tree {net columns node_x y} {
  if {[llength $columns] == 1} { return [list [lindex $columns 0] $net] }
  set half [expr {[llength $columns] / 2}]
  set taps {}
  foreach part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
    set child_x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    lappend taps {*}[column_tree [trunk_run $net $node_x $child_x $y] $part $child_x $y]
  }
  return $taps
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

proc format_corners {times} {
  join [lmap {corner time} $times { format "%.1f ps at %s" $time [dict get {slow SS fast FF typical TT} $corner] }] ", "
}

# the partition's flop window from its clock pin, {corner {earliest mean latest input}} in ps, input being
# the mean over its input registers; measured in a session of its own on the hand-off
# netlist and parasitics, since the timing model's shortest clock-tree path is a memory's, with the early
# derate, and the middle of its two paths lay 44 ps before the flops' window at SS (top-8)
proc partition_windows {} {
  global partition_views partition_input_registers partition_clock_slew results
  lassign $partition_views name lef lib
  set folder [file dirname $lef]
  set script $results/partition_clock_window.tcl
  set channel [open $script w]
  puts $channel {
    source flow/platform.tcl
    foreach lib [concat [corner_libraries $::env(WINDOW_CORNER)] $memory_libraries] { read_liberty $lib }
    read_verilog $::env(WINDOW_NETLIST)
    link_design $::env(WINDOW_DESIGN)
    read_spef $::env(WINDOW_SPEF)
    create_clock -name clk -period 1111 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_input_transition $::env(WINDOW_SLEW) [get_ports clk]
    proc ps {pin} { expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e12} }
    set arrivals {}
    set inputs {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match fakeram* [get_property $cell ref_name]]} continue
      lappend arrivals [ps $pin]
      foreach pattern $::env(WINDOW_INPUTS) {
        if {[string match $pattern [get_full_name $cell]]} {
          lappend inputs [ps $pin]
          break
        }
      }
    }
    if {![llength $arrivals] || ![llength $inputs]} { error "no flop or input register found" }
    puts [format "window %.2f %.2f %.2f %.2f %d %d" [tcl::mathfunc::min {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}] [llength $arrivals] [llength $inputs]]
  }
  close $channel
  set windows {}
  foreach {corner view} {SS slow FF fast} {
    set output [exec env WINDOW_CORNER=$corner WINDOW_DESIGN=$name WINDOW_NETLIST=$folder/$name.v \
      WINDOW_SPEF=$folder/${name}_$view.spef WINDOW_SLEW=[dict get $partition_clock_slew $corner] \
      WINDOW_INPUTS=$partition_input_registers sta -no_splash -exit $script 2>@ stderr]
    if {![regexp -line {^window (\S+) (\S+) (\S+) (\S+) (\d+) (\d+)$} $output -> earliest mean latest input flops registers]} {
      error "partition clock window at $corner: no result in $output"
    }
    dict set windows $view [list $earliest $mean $latest $input]
    puts [format "clock: %s at %s, %d flops from %.1f to %.1f ps after its clock pin (mean %.1f), %d input registers at %.1f" \
      $name $corner $flops $earliest $latest $mean $registers $input]
  }
  return $windows
}

# delay cells that bring a gap {corner ps} nearest zero at both corners: one is inserted ahead of the loads
# and measured, and the count that leaves the least worst-corner gap is then made up
proc close_gap {name loads measure} {
  global trunk_delay_cell
  set gap [{*}$measure]
  set worst [tcl::mathfunc::max {*}[lmap {corner value} $gap { expr {abs($value)} }]]
  set first [lindex $loads 0]
  lassign [[$first getInst] getLocation] x y
  set cell [buffer_loads $trunk_delay_cell ${name}_0 [$first getNet] $loads $x $y]
  estimate_parasitics -placement
  set after [{*}$measure]
  set step [dict map {corner value} $gap { expr {$value - [dict get $after $corner]} }]
  set best 0
  for {set count 1} {$count <= 48} {incr count} {
    set left [tcl::mathfunc::max {*}[lmap {corner value} $gap { expr {abs($value - $count * [dict get $step $corner])} }]]
    if {$left < $worst} {
      set worst $left
      set best $count
    }
  }
  if {!$best} {
    remove_buffer $cell
    estimate_parasitics -placement
    return 0
  }
  set head [$cell findITerm A]
  for {set index 1} {$index < $best} {incr index} {
    set cell [buffer_loads $trunk_delay_cell ${name}_$index [$head getNet] [list $head] $x $y]
    set head [$cell findITerm A]
  }
  estimate_parasitics -placement
  return $best
}

proc top_register_clock_pins {} {
  global partitions slice_registers
  set slices [lmap pattern $slice_registers { name_pattern [string map {%d *} $pattern] }]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || $ref in $partitions} continue
    set name [get_full_name $cell]
    set slice 0
    foreach pattern $slices {
      if {[string match $pattern $name]} { set slice 1 }
    }
    if {!$slice} { lappend pins $pin }
  }
  return $pins
}

# registers and clock gates below an instance of the tree
proc sinks_below {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set sinks {}
  if {[$output getNet] eq "NULL"} { return {} }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
      lappend sinks {*}[sinks_below $load]
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [sta_pin $iterm]
    }
  }
  return $sinks
}

proc hook_after_tree {} {
  global trunk_buffer partition_clock_slew
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [port_net clk]
  set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
  set top_loads [$clock_net getITerms]

  # trunk along the middle of the spine to the middle of the columns, then down equal branches to a tap in
  # each column, so that the columns stay together at every corner and after routing; a linear trunk whose
  # early taps were delayed by cells at SS left the west column 45 ps late at SS on top-8's routed top
  set columns {}
  set spine_y 0.0
  foreach pin $::partition_clock_pins {
    set box [$pin getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
    set spine_y [expr {$spine_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $::partition_clock_pins]}]
  }
  set columns [lsort -integer -stride 2 -index 0 $columns]
  set column_xs [dict keys $columns]
  set root_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]
  set ::trunk_count 0
  set start [expr {[$port_box xMax] + 22 * $dbu}]
  set net [trunk_run $clock_net $start $start $spine_y]
  set net [trunk_run $net $start $root_x $spine_y]
  set taps {}
  foreach {x tap_net} [column_tree $net $column_xs $root_x $spine_y] {
    set tap_net [new_clock_buffer $trunk_buffer clkbuf_tap_[llength $taps] $tap_net $x $spine_y]
    foreach pin [dict get $columns $x] {
      $pin connect $tap_net
      set name [[$pin getInst] getName]
      if {[dict exists $::slice_roots $name]} {
        set slice_input [[dict get $::slice_roots $name] findITerm A]
        $slice_input disconnect
        $slice_input connect $tap_net
      }
    }
    lappend taps [$block findInst clkbuf_tap_[llength $taps]] [dict get $columns $x]
  }
  global_connect
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  estimate_parasitics -placement
  puts "clock: trunk of $::trunk_count repeaters to [expr {[llength $taps] / 2}] taps"

  # columns left apart by the legalizer are closed up at the early taps
  set column_means {}
  foreach {tap pins} $taps {
    dict set column_means $tap [corner_means [lmap pin $pins { sta_pin $pin }]]
  }
  set latest [dict create slow -1e9 fast -1e9]
  dict for {tap means} $column_means {
    dict for {corner value} $means { dict set latest $corner [expr {max([dict get $latest $corner], $value)}] }
  }
  set added 0
  foreach {tap pins} $taps {
    set pin_list [lmap pin $pins { sta_pin $pin }]
    set measure [list apply {{pins latest} {
      set means [corner_means $pins]
      dict map {corner value} $latest { expr {$value - [dict get $means $corner]} }
    }} $pin_list $latest]
    incr added [close_gap [$tap getName]_delay [list [$tap findITerm A]] $measure]
  }
  foreach {tap pins} $taps {
    puts "clock: [$tap getName] pins at [format_corners [corner_means [lmap pin $pins { sta_pin $pin }]]]"
  }
  puts "clock: $added delay cells to close up the taps"

  balance_clock_branches

  # the top's registers at the middle of the partitions' flop window, at SS and FF
  set windows [partition_windows]
  set partition_pins [lmap pin $::partition_clock_pins { sta_pin $pin }]
  set registers [top_register_clock_pins]
  set measure [list apply {{pins registers windows} {
    set pin_means [corner_means $pins]
    set register_means [corner_means $registers]
    set gap {}
    foreach corner {slow fast} {
      lassign [dict get $windows $corner] earliest mean latest
      dict set gap $corner [expr {[dict get $pin_means $corner] + ($earliest + $latest) / 2 - [dict get $register_means $corner]}]
    }
    return $gap
  }} $partition_pins $registers $windows]
  set gap [{*}$measure]
  puts "clock: top registers early by [format_corners $gap] on the partitions' window"
  if {[dict get $gap slow] >= 0} {
    set added [close_gap clkbuf_delay $top_loads $measure]
  } else {
    set inverse [list apply {{measure} { dict map {corner value} [{*}$measure] { expr {-$value} } }} $measure]
    set added [close_gap clkbuf_delay [list [[$block findInst clkbuf_trunk_0] findITerm A]] $inverse]
  }
  puts "clock: $added delay cells at the root; top registers early by [format_corners [{*}$measure]]"

  # each slice with its partition's input registers
  dict for {name root} $::slice_roots {
    set partition [$block findInst $name]
    set pin [sta_pin [$partition findITerm clk]]
    set sinks [sinks_below $root]
    set measure [list apply {{pin sinks windows} {
      set pin_means [corner_means [list $pin]]
      set sink_means [corner_means $sinks]
      set gap {}
      foreach corner {slow fast} {
        dict set gap $corner [expr {[dict get $pin_means $corner] + [lindex [dict get $windows $corner] 3] - [dict get $sink_means $corner]}]
      }
      return $gap
    }} $pin $sinks $windows]
    set added [close_gap [$root getName]_delay [list [$root findITerm A]] $measure]
    puts "clock: [$root getName], [llength $sinks] registers, $added delay cells, early by [format_corners [{*}$measure]] on $name's input registers"
  }

  set_placement_padding -global -left 0 -right 0
  detailed_placement
  estimate_parasitics -placement
  align_port_registers $registers
}

# the port registers at the mean arrival that the port budgets count from: the sinks of a leaf that are early
# move to a copy of its driver behind delay cells; the input registers must have no clock gate above them
proc align_port_registers {registers} {
  global input_port_registers output_port_gates trunk_delay_cell clock_root_buffer
  set mean [corner_means $registers]
  puts "clock: top registers' mean arrival [format_corners $mean]"
  set groups [list "input port registers" $input_port_registers "output bank gates" $output_port_gates]
  set inserted 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    foreach {label patterns} $groups {
      if {![llength $patterns]} continue
      set leaves {}
      set gated 0
      foreach pattern $patterns {
        foreach inst [matching_instances $pattern] {
          set clock [clock_input $inst]
          if {$clock eq "" || [$clock getNet] eq "NULL"} continue
          dict lappend leaves [$clock getNet] $clock
          if {![string match ICG* [[$inst getMaster] getName]]} {
            foreach above [branch_ancestors $clock] {
              if {[string match ICG* [[[$above getInst] getMaster] getName]]} { incr gated; break }
            }
          }
        }
      }
      if {![dict size $leaves]} { error "clock: no $label match $patterns" }
      if {$gated} { error "clock: $gated $label have a clock gate above them" }
      if {$pass == 0} { puts "clock: [llength [concat {*}[dict values $leaves]]] $label on [dict size $leaves] leaves" }
      dict for {net sinks} $leaves {
        set means [corner_means [lmap sink $sinks { sta_pin $sink }]]
        set best 0
        set worst [tcl::mathfunc::max {*}[lmap {corner value} $means { expr {abs($value - [dict get $mean $corner])} }]]
        for {set count 1} {$count <= 12} {incr count} {
          set left [tcl::mathfunc::max {*}[lmap {corner value} $means {
            expr {abs($value + $count * [dict get $::cell_delay $corner] - [dict get $mean $corner])}
          }]]
          if {$left < $worst} {
            set worst $left
            set best $count
          }
        }
        if {!$best} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        # the sinks get a driver of their own the first time, which counts as one cell
        if {[string match clkbuf_port_* [$driver getName]]} {
          set head [$driver findITerm A]
        } else {
          set master [[$driver getMaster] getName]
          if {![string match BUF* $master]} { set master $clock_root_buffer }
          set head [[buffer_loads $master clkbuf_port_$inserted $net $sinks $x $y] findITerm A]
          incr inserted
          incr best -1
        }
        for {set index 0} {$index < $best} {incr index} {
          set head [[buffer_loads $trunk_delay_cell clkbuf_port_delay_$inserted [$head getNet] [list $head] $x $y] findITerm A]
          incr inserted
        }
        incr added
      }
    }
    if {!$added} break
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    estimate_parasitics -placement
  }
  foreach {label patterns} $groups {
    if {![llength $patterns]} continue
    set pins {}
    foreach pattern $patterns {
      foreach inst [matching_instances $pattern] {
        set clock [clock_input $inst]
        if {$clock ne "" && [$clock getNet] ne "NULL"} { lappend pins [sta_pin $clock] }
      }
    }
    set means [corner_means $pins]
    puts "clock: [llength $pins] $label at [format_corners $means], off the mean by\
      [format_corners [dict map {corner value} $means { expr {$value - [dict get $mean $corner]} }]]"
  }
}

# the leaf that a flop hangs on: the pin of the clock gate or tree buffer that drives its clock, if the
# tree above it reaches the clk port; delay is inserted ahead of that pin
proc clock_leaf_pin {iterm} {
  set leaf [driver_of [$iterm getNet]]
  if {$leaf eq ""} { return "" }
  set current $leaf
  for {set depth 0} {$current ne "" && $depth < 128} {incr depth} {
    # the slices and the partition pins are timed from the taps
    if {[string match clkbuf_slice_* [$current getName]] || [string match clkbuf_tap_* [$current getName]]} { return "" }
    set master [[$current getMaster] getName]
    if {[string match ICG* $master]} {
      set input [[$current findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set input [[$current findITerm A] getNet]
    } else {
      return ""
    }
    if {$input eq "NULL"} { return "" }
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
  global trunk_delay_cell clock_buffers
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
  set ::cell_delay $cell_delay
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
        if {[$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          set name [[[$iterm getInst] getMaster] getName]
          if {[string match ICG* $name] || [string match DLL* $name] || [string match BUF* $name]} continue
          if {[[$iterm getMTerm] getName] in {CLK clk}} { lappend loads $iterm }
        }
        if {![llength $loads]} continue
        # the flops keep a driver of the leaf's strength, since a delay cell driving them directly was
        # buffered again by repair and gave clock slews up to 167 ps at SS (top-8)
        set master [[$leaf_inst getMaster] getName]
        if {![string match BUF* $master]} { set master [lindex $clock_buffers end] }
        set driver [buffer_loads $master clkbuf_branch_leaf_$inserted [[lindex $loads 0] getNet] $loads {*}[$leaf_inst getLocation]]
        set loads [list [$driver findITerm A]]
        incr inserted
        incr cells -1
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
    set ::cell_delay $cell_delay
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
