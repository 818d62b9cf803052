source flow/common.tcl

read_views
read_db $results/3_place_macros.odb

set block [ord::get_db_block]

# keep-outs: the pin edge of a memory gets a channel sized from its pin count, other edges the halo
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  if {[$master getName] in $memory_masters} {
    set channel [pin_channel_width $master]
    if {[$inst getOrient] in {R0 MX}} {
      set left [expr {$left - $channel}]
      set right [expr {$right + $macro_halo_y}]
    } else {
      set left [expr {$left - $macro_halo_y}]
      set right [expr {$right + $channel}]
    }
    set bottom [expr {$bottom - $macro_halo_y}]
    set top [expr {$top + $macro_halo_y}]
  } else {
    set left [expr {$left - $partition_halo}]
    set right [expr {$right + $partition_halo}]
    set bottom [expr {$bottom - $partition_halo}]
    set top [expr {$top + $partition_halo}]
  }
  lappend keepouts [list $left $bottom $right $top]
  puts [format "keep-out %s: %.3f %.3f %.3f %.3f" [$inst getName] $left $bottom $right $top]
}

# rows are cut where they cross a keep-out, so that no cell, tap or buffer lands there
proc cut_rows {keepouts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign [lmap value $keepout { expr {round($value * $dbu)} }] left bottom right top
      if {$top <= $y0 || $bottom >= $y1} continue
      set kept {}
      foreach span $spans {
        lassign $span start end
        if {$right <= $start || $left >= $end} {
          lappend kept $span
          continue
        }
        set first_end [expr {$start + (($left - $start) / $site_width) * $site_width}]
        if {$left > $start && $first_end > $start} { lappend kept [list $start $first_end] }
        set second_start [expr {$start + (($right - $start + $site_width - 1) / $site_width) * $site_width}]
        if {$second_start < $end} { lappend kept [list $second_start $end] }
      }
      set spans $kept
    }
    if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} continue
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach span $spans {
      lassign $span start end
      set sites [expr {($end - $start) / $site_width}]
      if {$sites < 4} continue
      odb::dbRow_create $block ${name}_$index $site $start $y0 $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}
cut_rows $keepouts

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

save_stage 4_tapcell
set taps [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] TAPCELL*]]
puts "4_tapcell: $taps taps and end caps, [llength $keepouts] keep-outs"
