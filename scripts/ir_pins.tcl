# static drop of the top at the virus power, from the bumps to the partitions' supply pins and to the top's
# own cells
#
# The sign-off analysis joins a hardened block's supply to the grid at the centre of each of its pin shapes,
# so the partition's current runs along its M6 straps to their middles. Here each partition's pin shapes are
# replaced by the footprints of the top's V6 vias on them, which are also the feed points of the partition's
# own analysis, so the two figures add up as the specification splits them.
#
# IR_DB        the top's final database
# IR_POWER     instance powers of the sign-off run (power/instances.tsv)
# IR_BLOCK_W   power of each hardened block, from its own sign-off run
# IR_MACRO_W   power added to each instance of a macro, {master watts ...}
# IR_OHMS      the sign-off run's IR script, whose layer resistances (ohm a square, ohm a cut) are used
# IR_SOURCES   the sign-off configuration's feed points (sources.NET lists of layer, x and y in microns)
# IR_SOURCE_SIZE  side of the square fed at each point, in microns
# IR_BLOCK_MASTER  the hardened block's master
# IR_PINS      "vias" (default) or "drawn", which keeps the abstract's pin shapes
# IR_OUT       folder for the voltage files
# IR_LIMIT_PCT limit of the drop, in percent of IR_SUPPLY

set supply $::env(IR_SUPPLY)
set limit $::env(IR_LIMIT_PCT)
set out $::env(IR_OUT)
set pin_model [expr {[info exists ::env(IR_PINS)] ? $::env(IR_PINS) : "vias"}]
file mkdir $out

# {net {xMin yMin xMax yMax} ...} of the top's vias between M6 and M7
proc via_footprints {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        dict lappend found [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# a point of the master in the die, and back: every placement orientation used here is its own inverse
proc flip {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { }
    MX { set y [expr {$height - $y}] }
    MY { set x [expr {$width - $x}] }
    R180 { set x [expr {$width - $x}]; set y [expr {$height - $y}] }
    default { puts "ir_pins: orientation [$inst getOrient] of [$inst getName] not handled"; exit 2 }
  }
  return [list $x $y]
}

proc to_die {inst box} {
  set x0 [[$inst getBBox] xMin]
  set y0 [[$inst getBBox] yMin]
  lassign $box xa ya xb yb
  lassign [flip $inst $xa $ya] xa ya
  lassign [flip $inst $xb $yb] xb yb
  return [list [expr {min($xa, $xb) + $x0}] [expr {min($ya, $yb) + $y0}] [expr {max($xa, $xb) + $x0}] [expr {max($ya, $yb) + $y0}]]
}

proc to_master {inst box} {
  set x0 [[$inst getBBox] xMin]
  set y0 [[$inst getBBox] yMin]
  lassign $box xa ya xb yb
  lassign [flip $inst [expr {$xa - $x0}] [expr {$ya - $y0}]] xa ya
  lassign [flip $inst [expr {$xb - $x0}] [expr {$yb - $y0}]] xb yb
  return [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
}

# in IR_PINS=vias, each hardened block draws its current in equal parts at the footprints of the top's V6 vias
# on its pin shapes: a sink cell stands on each footprint, and the block's own supply pins are disconnected,
# so that no current crosses the block from one footprint to another; this is done in a database of its own,
# since the timer's callbacks on new masters need their Liberty
set sinks {}
if {$pin_model eq "vias"} {
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $::env(IR_DB)
  set block [[$scratch getChip] getBlock]
  set tech [$scratch getTech]
  set m6 [$tech findLayer M6]
  set footprints [via_footprints $block]
  set library [odb::dbLib_create $scratch ir_pins $tech]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $::env(IR_BLOCK_MASTER)} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set iterm [$inst findITerm [$mterm getName]]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set landed 0
      set drawn {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
          lassign [to_die $inst [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] xa ya xb yb
          foreach via [dict get $footprints [$net getName]] {
            lassign $via va vb vc vd
            if {$va >= $xb || $vc <= $xa || $vb >= $yb || $vd <= $ya} continue
            set x0 [expr {max($va, $xa)}]
            set y0 [expr {max($vb, $ya)}]
            set width [expr {min($vc, $xb) - $x0}]
            set height [expr {min($vd, $yb) - $y0}]
            set name ir_sink_[$net getName]_${width}x$height
            set sink_master [$library findMaster $name]
            if {$sink_master eq "NULL"} {
              set sink_master [odb::dbMaster_create $library $name]
              $sink_master setType CORE
              $sink_master setWidth $width
              $sink_master setHeight $height
              set term [odb::dbMTerm_create $sink_master [$net getName] INOUT [$net getSigType]]
              odb::dbBox_create [odb::dbMPin_create $term] $m6 0 0 $width $height
              $sink_master setFrozen
            }
            set sink [odb::dbInst_create $block $sink_master ir_sink_[$inst getName]_[$net getName]_$landed]
            $sink setLocation $x0 $y0
            $sink setPlacementStatus FIRM
            [$sink findITerm [$net getName]] connect $net
            lappend drawn [$sink getName]
            incr landed
          }
        }
      }
      if {!$landed} { puts "ir_pins: [$inst getName] has no via on its [$net getName] pins"; exit 2 }
      puts "ir_pins: [$inst getName] [$net getName] drawn at $landed via footprints"
      foreach sink $drawn { dict set sinks $sink [expr {$::env(IR_BLOCK_W) / $landed}] }
      $iterm disconnect
    }
  }
  odb::write_db $scratch $out/joined.odb
  read_db $out/joined.odb
} else {
  read_db $::env(IR_DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set block_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IR_BLOCK_MASTER)} { lappend block_insts $inst }
}

# layer resistances
set channel [open $::env(IR_OHMS)]
set text [read $channel]
close $channel
if {![regexp {set ::so::ohms \[list ([^\]]*)\]} $text -> table]} { puts "ir_pins: no layer table in $::env(IR_OHMS)"; exit 2 }
foreach {name ohms} [string map {\" {}} $table] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { puts "ir_pins: no layer $name"; exit 2 }
  $layer setResistance $ohms
}

# instance powers of the sign-off run, blocks and macros added
set watts {}
set channel [open $::env(IR_POWER)]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  puts "ir_pins: unexpected columns in $::env(IR_POWER)"
  exit 2
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $channel
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[dict exists $sinks $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $sinks $name]
    continue
  } elseif {$inst in $block_insts} {
    if {$pin_model eq "vias"} continue
    set power $::env(IR_BLOCK_W)
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    if {[dict exists $::env(IR_MACRO_W) [$master getName]]} {
      set power [expr {$power + [dict get $::env(IR_MACRO_W) [$master getName]]}]
    }
  } else {
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match {*FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]] && ![string match {TAPCELL*} [$master getName]]} {
      incr missing
    }
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
}
if {$missing} { puts "ir_pins: $missing instances have no power in $::env(IR_POWER)"; exit 2 }
if {$pin_model eq "vias"} { set total [expr {$total + [llength $block_insts] * $::env(IR_BLOCK_W)}] }
puts [format "ir_pins: %.1f mW in all, %d hardened blocks at %.2f mW" [expr {$total * 1e3}] [llength $block_insts] [expr {$::env(IR_BLOCK_W) * 1e3}]]

# feed points
set sources {}
set channel [open $::env(IR_SOURCES)]
while {[gets $channel line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
  if {[regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y]} {
    dict lappend sources $net [list $x $y]
  }
}
close $channel
if {[dict size $sources] != 2} { puts "ir_pins: feed points for [dict keys $sources] only"; exit 2 }

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# one analysis a net, fed at the points of the bumps
set block_names [lmap inst $block_insts { $inst getName }]
set failed 0
dict for {net points} $sources {
  set volts [expr {[[$block findNet $net] getSigType] eq "POWER" ? $supply : 0.0}]
  set channel [open $out/$net.vsrc w]
  foreach point $points {
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$point $::env(IR_SOURCE_SIZE) $volts]
  }
  close $channel
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv

  # worst node of the blocks' terminals and of the top's own cells
  set worst_block {0.0 none}
  set worst_cell {0.0 none}
  set channel [open $out/$net.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$name in $block_names || [dict exists $sinks $name]} {
      if {$drop > [lindex $worst_block 0]} { set worst_block [list $drop $name] }
    } elseif {$drop > [lindex $worst_cell 0]} {
      set worst_cell [list $drop $name]
    }
  }
  close $channel
  foreach {what worst} [list "partition pins" $worst_block "top cells" $worst_cell] {
    lassign $worst drop name
    set percent [expr {100.0 * $drop / $supply}]
    set verdict [expr {$percent <= $limit ? "within" : "over"}]
    puts [format "ir_pins: %s %s worst %.2f mV (%.2f%%) at %s, %s the %.2f%% limit" $net $what [expr {$drop * 1e3}] $percent $name $verdict $limit]
    if {$percent > $limit} { set failed 1 }
  }
}
exit $failed
