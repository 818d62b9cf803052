source flow/common.tcl

# the level's constraints in one sign-off mode, read on the final layout with every corner's parasitics. Each
# port budget is written against the register pin nearest the mean clock arrival at every corner
# (-reference_pin), so the file stands without the procedures that measured it.
read_views {SS TT FF}
read_db $results/final.odb
dict for {corner name} $corner_names {
  read_spef -corner $name $results/final_$name.spef
}
set ::clock_tree_built 1
read_constraints $::env(SIGNOFF_MODE)

write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: $::env(HANDOFF_SDC), mode $::env(SIGNOFF_MODE)"
