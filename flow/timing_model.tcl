source flow/common.tcl

# views are written from the flow's constraints without port drivers, so that no arc carries a driver delay;
# the routed partition is timed with its extracted parasitics of the same corner, read before the
# constraints so that the port budgets find the tree's mean arrival, and again after their loads
set corner $::env(FLOW_CORNER)
set name [dict get $corner_names $corner]
set folder $::env(FLOW_VIEWS)
read_views $corner
read_db $results/$::env(FLOW_VIEWS_SOURCE).odb
if {[info exists ::env(FLOW_SPEF)]} {
  set spef [format $::env(FLOW_SPEF) $name]
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints view
  read_spef $spef
} else {
  read_constraints view
  set_layers
  estimate_parasitics -placement
}

# the clock pin gets the edge that the top's trunk taps give it (48 to 55 ps at SS and 36 ps at FF on
# top-8), since the tree's latency, and every arc that counts from it, grows with that edge
set clock_transition [dict get {SS 50 TT 40 FF 35} $corner]
set_input_transition $clock_transition [get_ports clk]

set model $folder/${top}_$name.lib
write_timing_model -library_name ${top}_$name -cell_name $top $model

# input setup and hold arcs
# the model writer sets the derates aside and times every input from an ideal edge, so its arcs missed the
# on-chip variation and the first cells' delay under the slow edge of a long top wire (on top-8 the view of
# u_part2/in_data[16] read 123 ps better than flat timing, with 655 ps of transition at SS), so the arcs are
# timed again here with the derates and written as tables over the input's transition, and the pins carry
# the kit's 320 ps limit, so that the top repairs an edge beyond it.
set input_transitions {10 80 320 640}
set transition_limit 320
set inputs [all_inputs -no_clocks]
set_input_delay -clock clk 0 $inputs

proc input_margin {port edge side} {
  set worst {}
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set arrival [$end data_arrival_time]
    set clock [$end target_clk_delay]
    set margin [expr {($side eq "max" ? $arrival - $clock : $clock - $arrival) + [$end margin]}]
    if {$worst eq {} || $margin > $worst} { set worst $margin }
  }
  return $worst
}

set margins {}
foreach transition $input_transitions {
  set_input_transition $transition $inputs
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        dict lappend margins [list [get_full_name $port] $edge $side] [input_margin $port $edge $side]
      }
    }
  }
}

proc table_row {values} {
  join [lmap value $values { format %.5f $value }] ", "
}

set index "index_1(\"[table_row $input_transitions]\");"
set pin_arcs {}
dict for {key values} $margins {
  lassign $key port edge side
  if {[lsearch -exact $values {}] >= 0} continue
  set type [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
  dict set pin_arcs $port $type $edge [lmap value $values { expr {$value * 1e12} }]
}

# the arcs go into the model in place of the writer's
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set written {}
set replaced 0
for {set line_index 0} {$line_index < [llength $lines]} {incr line_index} {
  set line [lindex $lines $line_index]
  if {[string match "  cell (*" $line]} {
    lappend written "  lu_table_template(input_transition) \{" "    variable_1 : constrained_pin_transition;" \
      "    $index" "  \}"
  }
  if {![regexp {^    pin\("(.+)"\) \{$} $line -> port] || ![dict exists $pin_arcs $port]} {
    lappend written $line
    continue
  }
  lappend written $line
  while {[set line [lindex $lines [incr line_index]]] ne "    \}"} {
    if {[regexp {^      (direction|capacitance) :} $line]} { lappend written $line }
  }
  lappend written "      max_transition : [format %.5f $transition_limit];"
  dict for {type edges} [dict get $pin_arcs $port] {
    lappend written "      timing() \{" "        related_pin : \"clk\";" "        timing_type : $type;"
    dict for {edge values} $edges {
      lappend written "        ${edge}_constraint(input_transition) \{" "          $index" \
        "          values(\"[table_row $values]\");" "        \}"
    }
    lappend written "      \}"
  }
  lappend written "    \}"
  incr replaced
}
set left [llength [lsearch -all -regexp $written {_constraint\(scalar\)}]]
if {$replaced == 0 || $left > 0} {
  error "timing model: $replaced inputs given tables, $left scalar constraints left from the writer"
}
set channel [open $model w]
puts -nonewline $channel [join $written \n]
close $channel
puts "timing model: $name, clock edge $clock_transition ps, setup and hold of $replaced inputs over\
  transitions of [join $input_transitions {, }] ps"
