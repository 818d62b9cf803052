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
# drive, and each lockup latch under the scan input it drives; they are held there while the rest of the top
# is placed again around them, so that the logic between follows
proc hook_start {} {
  global partitions partition_halo slice_registers lockup_master place_density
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

  # the logic next to them is placed again, which the incremental placer does only for unplaced cells; nets
  # that fan out widely (resets, enables) would pull cells from across the die
  set neighbour_fanout 16
  set freed 0
  foreach inst $held {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      if {[llength [$net getITerms]] > $neighbour_fanout} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set master [$neighbour getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        if {[$neighbour getPlacementStatus] ne "PLACED"} continue
        $neighbour setPlacementStatus NONE
        incr freed
      }
    }
  }
  puts "detail_place: $freed cells beside them placed again"
  global_placement -incremental -density $place_density
  foreach inst $held { $inst setPlacementStatus PLACED }
  estimate_parasitics -placement
}
