source flow/common.tcl
source flow/closure.tcl
stage_hooks 11_eco

# the ECO's detailed route, in a session of its own from the placed ECO (flow/eco.tcl), so that the stage can
# route again when the router stops; the wires of the nets named in FLOW_ECO_CLEAR_FILE, one a line, are
# removed first
read_views
read_db $::env(FLOW_ECO_PLACED)

set channel [open $::env(FLOW_ECO_CLEAR_FILE)]
set names [split [string trim [read $channel]] \n]
close $channel
set block [ord::get_db_block]
set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: no net $name" }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr cleared
}
puts "eco route: wires of $cleared of [llength $names] named nets removed"

# the free bands stay empty while the router runs, as in the detailed-routing stage
set band_blockages [block_free_bands]
# the router is most of the stage and nothing runs beside it, so it gets fourteen of the fifteen cores
set_thread_count 14
detailed_route -output_drc $::env(FLOW_ECO_DRC) -droute_end_iter 64 -verbose 1
unblock_free_bands $band_blockages
write_db $::env(FLOW_ECO_ROUTED)
