# setup at SS and hold at FF, each corner with its own Liberty
set closure_corners {SS FF}

# memory clock pins: at least this much after the earliest flip-flop, reached with these buffers
set memory_clock_lag 10
set memory_clock_buffer BUFx4_ASAP7_75t_L

# stages after the tree time the clock as built, with port budgets against its mean arrival
proc load_closure_stage {name} {
  global results
  read_views $::closure_corners
  read_db $results/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_layers
  upper_layer_rc
}

# the platform gives M8 and M9 no resistance, which stops the grid analysis; these are the extraction rules'
proc upper_layer_rc {} {
  set tech [[ord::get_db] getTech]
  foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
    if {[$tech findLayer $layer] ne "NULL"} {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

# total area of the placed standard cells and macros, fill and taps left out
proc cell_area {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# skew as the spread of the clock's late rising arrival over every register clock pin, memories included (the
# worst over the loaded corners); a flow figure only, the own skew check measures each corner on its own
proc clock_skew {} {
  set earliest ""
  set latest ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$earliest eq ""} { return 0.0 }
  return [expr {$latest - $earliest}]
}

# the stage's result line: setup and hold over both corners, area and any figures of the stage
proc report_result {name {figures {}}} {
  global reports
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, skew %.1f ps, cell area %.0f um2, utilization %.1f %%" \
    $name $wns $tns $hold [clock_skew] [cell_area] [core_utilization]]
  dict for {label value} $figures {
    append summary ", $label $value"
  }
  puts $summary
  set file $reports/$name.rpt
  set channel [open $file w]
  puts $channel $summary
  close $channel
  report_design_area >> $file
  report_clock_skew >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} >> $file
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# memories' clock pins are taken off the clock net before the tree is built, so that the builder does not
# put them on a macro tree of their own, which clocked them well ahead of the flops
proc detach_memory_clocks {} {
  global memory_masters
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    $pin disconnect
    lappend detached $pin
  }
  return $detached
}

# the tree buffer driving a net, if the net is reached from the clock port through tree buffers alone
proc ungated_buffer {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set current $driver
  for {set depth 0} {$current ne "" && $depth < 64} {incr depth} {
    if {![string match BUF* [[$current getMaster] getName]]} { return "" }
    set input [[$current findITerm A] getNet]
    if {[llength [$input getBTerms]]} { return $driver }
    set current ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set current [$iterm getInst] }
    }
  }
  return ""
}

# each memory clock pin gets a buffer of its own beside it, a sibling of the nearest ungated leaf buffer that
# clocks flops (same master, same input net), so that the memory sees the flops' insertion delay; gated
# branches are left alone, since the memories run every cycle
proc attach_memory_clocks {pins} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr flops }
    }
    if {!$flops} continue
    set driver [ungated_buffer $net]
    if {$driver ne ""} { lappend leaves $driver }
  }
  if {![llength $leaves]} { error "no ungated leaf net of the clock tree found" }
  foreach pin $pins {
    set memory [$pin getInst]
    lassign [$pin getAvgXY] found px py
    if {!$found} { lassign [$memory getLocation] px py }
    set best ""
    set best_distance 0
    foreach driver $leaves {
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set name [string map {. _} [$memory getName]]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$name]
    set net [odb::dbNet_create $block clk_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    global_connect
    # beside the memory's clock pin, on the logic side of the keep-out; the legalizer finds the site
    set box [$memory getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 3 * $dbu : [$box xMax] + 2 * $dbu}]
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/clk on its own %s, a sibling of %s %.1f um away" [$memory getName] \
      [[$best getMaster] getName] [$best getName] [microns $best_distance]]
  }
}

# a memory's own buffer drives one pin, so it is faster than the flops' leaf buffers and the memories led the
# flops by up to 60 ps at SS; buffers are added in front of each memory clock pin until it arrives at least
# memory_clock_lag after the earliest flip-flop, so that the skew over every sink stays that of the flops
proc balance_memory_clocks {pins} {
  global memory_clock_lag memory_clock_buffer memory_masters
  set block [ord::get_db_block]
  set flop_arrivals {}
  set blocks $memory_masters
  if {[info exists ::partitions]} { lappend blocks {*}$::partitions }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    lappend flop_arrivals $arrival
  }
  if {![llength $flop_arrivals]} { error "no flip-flop clock arrival found" }
  set earliest [tcl::mathfunc::min {*}$flop_arrivals]
  set latest [tcl::mathfunc::max {*}$flop_arrivals]
  set target [expr {$earliest + $memory_clock_lag}]
  foreach pin $pins {
    set memory [$pin getInst]
    set name [string map {. _} [$memory getName]]
    set sta_name [$memory getName]/[[$pin getMTerm] getName]
    set start [get_property [get_pins $sta_name] arrival_max_rise]
    set arrival $start
    for {set added 0} {$arrival < $target && $added < 8} {incr added} {
      set driver_net [$pin getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] clkbuf_memory_${name}_delay$added]
      set net [odb::dbNet_create $block clk_memory_${name}_delay$added]
      $net setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $net
      $pin connect $net
      set previous [$block findInst clkbuf_memory_$name]
      if {$added > 0} { set previous [$block findInst clkbuf_memory_${name}_delay[expr {$added - 1}]] }
      lassign [$previous getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      global_connect
      estimate_parasitics -placement
      set arrival [get_property [get_pins $sta_name] arrival_max_rise]
    }
    if {$arrival < $target} { error "$sta_name: clock arrives at $arrival, short of $target after $added buffers" }
    puts [format "clock: %s from %.1f to %.1f ps with %d buffers (flip-flops %.1f to %.1f ps)" $sta_name \
      $start $arrival $added $earliest $latest]
  }
}

# the guides keep signal wires out of the free M6 bands, but the detailed router still left short M6 pieces in
# them, so they are blocked while it runs and opened again afterwards, so that the abstract shows them open
proc block_free_bands {} {
  global free_band_layer
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set blockages {}
  foreach band [free_bands] {
    lassign $band low high
    set layer [[[ord::get_db] getTech] findLayer $free_band_layer]
    lappend blockages [odb::dbObstruction_create $block $layer [$die xMin] [expr {round($low * $dbu)}] \
      [$die xMax] [expr {round($high * $dbu)}]]
  }
  return $blockages
}

proc unblock_free_bands {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

proc count_markers {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
