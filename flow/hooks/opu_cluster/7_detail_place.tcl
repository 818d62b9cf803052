proc partition_index {inst} {
  if {![regexp {(\d+)$} [$inst getName] -> index]} { error "no index in partition [$inst getName]" }
  return $index
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return $x
}

# the partition pins that an instance's outputs reach, through buffers
proc partition_loads {inst partition {depth 0}} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set next [$load getInst]
      if {$next eq $partition} {
        lappend loads $load
      } elseif {$depth < 4 && [string match BUF* [[$next getMaster] getName]]} {
        lappend loads {*}[partition_loads $next $partition [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

# instance patterns take brackets as written in names, and * and ? as wildcards
proc matching_instances {pattern} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  return $found
}

# each slice's registers and clock gates stand on the spine side of their partition, under the input pin they
# drive, and each lockup latch under the scan input it drives, and the logic between follows them
proc hook_start {} {
  global partitions partition_halo slice_registers lockup_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
  set held {}
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ni $partitions} continue
    set box [$partition getBBox]
    set clock_box [[$partition findITerm clk] getBBox]
    set pins_south [expr {[$clock_box yMin] - [$box yMin] < [$box yMax] - [$clock_box yMax]}]
    set halo [expr {round($partition_halo * $dbu)}]
    set y [expr {$pins_south ? [$box yMin] - $halo - $row_height : [$box yMax] + $halo}]
    set middle [pin_x [$partition findITerm clk]]

    # repair may have resized the latch or buffered its output
    set latch_masters [lindex [split $lockup_master x] 0]*
    set latches 0
    foreach iterm [$partition getITerms] {
      if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
      set latch [driver_of [$iterm getNet]]
      for {set depth 0} {$depth < 4 && $latch ne "" && [string match BUF* [[$latch getMaster] getName]]} {incr depth} {
        set latch [driver_of [[$latch findITerm A] getNet]]
      }
      if {$latch eq "" || ![string match $latch_masters [[$latch getMaster] getName]]} continue
      $latch setLocation [expr {round([pin_x $iterm])}] $y
      $latch setPlacementStatus FIRM
      lappend held $latch
      incr latches
    }

    set registers 0
    set index [partition_index $partition]
    foreach pattern $slice_registers {
      foreach inst [matching_instances [format $pattern $index]] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
        set loads [partition_loads $inst $partition]
        set x $middle
        if {[llength $loads]} {
          set x [expr {[tcl::mathop::+ {*}[lmap load $loads { pin_x $load }]] / [llength $loads]}]
        }
        $inst setLocation [expr {round($x)}] $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr registers
      }
    }
    if {[llength $slice_registers] && !$registers} {
      error "detail_place: no register of slice $index matches $slice_registers"
    }
    puts "detail_place: [$partition getName], $registers slice registers and $latches lockup latches on its spine side"
  }
  if {![llength $held]} return

  # the logic around them follows: the cells of their cones (to a depth of eight, over nets of at most 16
  # pins) move by repeated averaging of the places of everything they connect to, while the held cells, the
  # partition pins and every other cell stay put. The incremental global placer unlocks every cell after its
  # first pass, and on top-9 it spread the whole top at 13% density unconverged (-9.4 ns after repair); moving
  # only the direct neighbours left the multiplexers into the partition pins where global placement had put
  # them (-511 ps at detailed placement, chains of 100 ps wires)
  set cone_depth 8
  set cone_fanout 16
  set held_set [dict create]
  foreach inst $held { dict set held_set $inst 1 }
  set cone [dict create]
  set frontier $held
  for {set depth 0} {$depth < $cone_depth && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        if {[llength [$net getITerms]] > $cone_fanout} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $held_set $cell] || [dict exists $cone $cell]} continue
          set master [$cell getMaster]
          if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
          if {[$cell getPlacementStatus] ne "PLACED"} continue
          dict set cone $cell {}
          lappend next $cell
        }
      }
    }
    set frontier $next
  }

  # each cone cell's links: other cone cells by name, fixed places as points
  set places [dict create]
  dict for {cell unused} $cone {
    dict set places $cell [$cell getLocation]
    set links {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $cone_fanout} continue
      foreach other [$net getITerms] {
        set other_cell [$other getInst]
        if {$other_cell eq $cell} continue
        if {[dict exists $cone $other_cell]} {
          lappend links $other_cell
        } elseif {[[$other_cell getMaster] isBlock]} {
          lassign [$other getAvgXY] found x y
          if {$found} { lappend links [list $x $y] }
        } else {
          lappend links [$other_cell getLocation]
        }
      }
    }
    dict set cone $cell $links
  }
  for {set pass 0} {$pass < 40} {incr pass} {
    dict for {cell links} $cone {
      if {![llength $links]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach link $links {
        if {[llength $link] == 2} {
          lassign $link x y
        } else {
          lassign [dict get $places $link] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      dict set places $cell [list [expr {$sum_x / [llength $links]}] [expr {$sum_y / [llength $links]}]]
    }
  }
  dict for {cell place} $places {
    lassign $place x y
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
  }
  puts "detail_place: [dict size $cone] cells around them moved with them"
  foreach inst $held { $inst setPlacementStatus PLACED }
  estimate_parasitics -placement
}

# the stage ends with a congestion estimate, a global route that is not kept; on top-10 it was still removing
# overflow after 33 of its 50 extra iterations (1 h 17 min), so at the top it stops after ten and reports the
# overflow that is left, which the global-route stage then works on with its own iterations
if {![llength [info commands router_global_route]]} {
  rename global_route router_global_route
  proc global_route {args} {
    puts "global_route: congestion estimate with at most ten extra iterations"
    router_global_route -congestion_iterations 10 {*}$args
  }
}
