source flow/common.tcl

read_views
read_db $results/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "instance $name not found" }
  return $inst
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc place_fixed {name x y orientation {exact 0}} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation {*}[expr {$exact ? "-exact" : ""}]
  [find_instance $name] setPlacementStatus FIRM
}

# the memory pins lie on M4 tracks when the lower edge is on a multiple of the M4 pitch
proc memory_row {y} {
  expr {floor($y / 0.048 + 1e-9) * 0.048}
}

# memories: columns flush with the west and east core edges, stacked down from the north edge; abutted
# memories left the lower one's first read pin too close to the upper one's M4 blockage, so a gap of a few
# M4 tracks separates them
if {[info exists memory_columns]} {
  foreach {side orientation names} $memory_columns {
    set y $core_top
    foreach name $names {
      lassign [master_size [find_instance $name]] width height
      set y [memory_row [expr {$y - $height}]]
      set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
      place_fixed $name $x $y $orientation 1
      set y [expr {$y - $memory_stack_gap}]
    }
  }
}

# partitions: the north row as drawn, the south row mirrored about the x axis, both facing the spine
if {[info exists partition_rows]} {
  foreach {row orientation names} $partition_rows {
    set x [expr {$core_left + $port_strip_width}]
    foreach name $names {
      lassign [master_size [find_instance $name]] width height
      set column_pitch [partition_column_pitch $width]
      set y [expr {$row eq "north" ? $core_top - $height : $core_bottom}]
      place_fixed $name $x $y $orientation
      set x [expr {$x + $column_pitch}]
    }
  }
  # the history memory stands in the spine under the middle of one partition column, where that partition's
  # edge carries only its control pins; the die's middle is the channel where one column's outputs meet the
  # next column's inputs, and a memory there blocked that stream below M5
  set partition_width $width
  set column_middle [expr {$core_left + $port_strip_width + $history_memory_column * $column_pitch + $partition_width / 2}]
  lassign [master_size [find_instance $history_memory]] width height
  set spine_middle [expr {($core_bottom + $core_top) / 2}]
  place_fixed $history_memory [expr {$column_middle - $width / 2}] [expr {$spine_middle - $height / 2}] R0
}

place_ports

save_stage 3_place_macros
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""} }] {}]
puts "3_place_macros: [llength $macros] macros and [llength [$block getBTerms]] pins placed"
