source flow/common.tcl

read_views
read_db $results/4_tapcell.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

proc stripe {grid layer strap args} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -starts_with POWER {*}$args
}

set m6_straps 0
set bands [free_bands]
if {![info exists partitions]} {
  # rails, M5 straps over logic and memories, M6 straps and pins outside the free bands
  define_pdn_grid -name core -voltage_domains CORE -pins $free_band_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
  stripe core M5 $m5_strap

  set width [dict get $m6_strap width]
  set spacing [dict get $m6_strap spacing]
  set pitch [dict get $m6_strap pitch]
  set clearance 0.2
  for {set y [expr {$core_bottom + [dict get $m6_strap offset]}]} {$y + 2 * $width + $spacing < $core_top} {set y [expr {$y + $pitch}]} {
    set low [expr {$y - $clearance}]
    set high [expr {$y + 2 * $width + $spacing + $clearance}]
    set in_band 0
    foreach band $bands {
      lassign $band band_low band_high
      if {$high > $band_low && $low < $band_high} { set in_band 1 }
    }
    if {$in_band} continue
    add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {$y - $core_bottom}] -number_of_straps 1
    incr m6_straps
  }

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # memories: their M4 rails take vias from the M5 straps above
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
    -orient {R0 R180 MX MY} -halo {0 0 0 0}
  add_pdn_connect -grid memories -layers {M4 M5}
} else {
  # rails and M5/M6 straps over the top's own logic, then the M7 to M9 mesh over the whole die, with the
  # M9 straps under the bumps as pins
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
  stripe core M5 $m5_strap
  stripe core M6 $m6_strap
  stripe core M7 $m7_strap
  stripe core M8 $m8_strap
  stripe core M9 $m9_strap
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # pdngen's M6 to M7 vias stand closer than the V6 spacing rule, and its M8 to M9 arrays break the GDS check
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions: the M7 straps drop onto their M6 strap pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -orient {R0 MX} -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

  # history memory: its M4 rails take vias from the M5 straps above
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_masters \
    -orient {R0 R180 MX MY} -halo {0 0 0 0}
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen

# every rail, strap and macro pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 5_pdn

# bumps: one on each crossing of an M9 strap pair with an M8 pair, VDD and VSS alternating in both
# directions; each is given as a point on its own net's M9 strap, for the IR analysis fed at the bumps
if {[info exists bump_pitch]} {
  set core_left [microns [$core xMin]]
  set width [dict get $m9_strap width]
  set spacing [dict get $m9_strap spacing]
  set channel [open $results/bumps.txt w]
  set column 0
  for {set x [expr {$core_left + [dict get $m9_strap offset]}]} {$x < [microns [$core xMax]]} {set x [expr {$x + $bump_pitch}]} {
    set row 0
    for {set y [expr {$core_bottom + [dict get $m8_strap offset] + ($width + $spacing) / 2}]} {$y < $core_top} {set y [expr {$y + $bump_pitch}]} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      set strap_x [expr {$net eq "VDD" ? $x : $x + $width + $spacing}]
      puts $channel [format "%s M9 %.3f %.3f" $net $strap_x $y]
      incr row
    }
    incr column
  }
  close $channel
}

if {[llength $bands]} {
  puts "5_pdn: $m6_straps M6 strap pairs outside [llength $bands] free bands [join [lmap band $bands { format {%.3f-%.3f} {*}$band }] {, }]"
} else {
  puts "5_pdn: M1 to M9 grid over [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] $partitions]] partitions"
}
