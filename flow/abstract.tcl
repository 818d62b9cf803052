source flow/common.tcl

read_views
read_db $results/7_detail_place.odb

file mkdir $results/abstract
write_abstract_lef $results/abstract/$top.lef
write_verilog $results/abstract/$top.v

# one timing model a corner, each in a session of its own, since a session with several corners gives every
# model the slow clock-to-output
dict for {corner name} $corner_names {
  exec env FLOW_CORNER=$corner openroad -no_init -no_splash -exit flow/timing_model.tcl >@ stdout 2>@ stderr
}

puts "8_abstract: [file size $results/abstract/$top.lef] bytes of LEF, models [join [lmap {corner name} $corner_names { string cat ${top}_$name.lib }] {, }]"
