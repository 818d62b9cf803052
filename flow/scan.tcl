# the port at the root of a clock pin's net, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# DFFHQN flops become SDFH scan flops of the same drive and flavour, with the scan enable joined and the
# scan input left for stitching; flops of the excluded clocks stay as they are.
proc replace_scan_flops {enable_port excluded_clocks} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} { error "scan enable port $enable_port not found" }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
    if {[clock_source [$inst findITerm CLK]] in $excluded_clocks} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops replaced by SDFH, $kept kept"
  return $swapped
}

# chains by location: flops in rows of a few microns, serpentine, cut into equal runs; each scan input
# feeds one run, so the chains invert. Without segments each scan output reads the end of its run. With
# segments (hardened partitions), the RTL already carries each chain through them, with a lockup latch in
# front of each, and the run is put between the scan input and the latch in front of the first segment.
proc stitch_scan_chains {chains input_bus output_bus avoid_last segments lockup_master clock_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_pitch [expr {5 * $dbu}]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_pitch}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set clock [[$block findBTerm $clock_port] getNet]
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lmap entry [lrange $flops $first $last] { lindex $entry 2 }]
    if {[llength $members] > 1 && [string match $avoid_last [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
    set port [$block findBTerm "$input_bus\[$chain\]"]
    set input [$port getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $input
      set input [[$inst findITerm QN] getNet]
    }

    # every segment input must come from a lockup latch on the clock, fed by the previous segment or, in front
    # of the first, by the scan input; the run then moves in front of the first latch
    set upstream [$port getNet]
    set first_latch_input ""
    foreach segment $segments {
      set segment_net [[[$block findInst $segment] findITerm "$input_bus\[$chain\]"] getNet]
      set latch ""
      foreach iterm [$segment_net getITerms] {
        if {[$iterm isOutputSignal]} { set latch [$iterm getInst] }
      }
      if {$latch eq "" || [[$latch getMaster] getName] ne $lockup_master} {
        error "scan: $segment $input_bus\[$chain\] is not driven by a $lockup_master lockup latch"
      }
      set latch_input [$latch findITerm D]
      if {[[$latch findITerm CLK] getNet] ne $clock || [$latch_input getNet] ne $upstream} {
        error "scan: lockup latch [$latch getName] in front of $segment is off $clock_port or the chain"
      }
      if {$first_latch_input eq ""} { set first_latch_input $latch_input }
      set upstream [[[$block findInst $segment] findITerm "$output_bus\[$chain\]"] getNet]
      incr latches
    }
    if {$first_latch_input ne ""} {
      $first_latch_input disconnect
      $first_latch_input connect $input
      set input $upstream
    }

    # the scan output leaves its tie cell for the end of the chain
    set port [$block findBTerm "$output_bus\[$chain\]"]
    set tied [$port getNet]
    if {$tied eq $input} continue
    $port disconnect
    $port connect $input
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }
  }
  puts "scan: $count flops stitched into $chains chains through [llength $segments] segments, $latches lockup latches"
}
