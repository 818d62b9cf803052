source flow/common.tcl

# klayout merges the kit's cell layouts (and a partition's own GDS at the top) into the routed DEF
set layouts [lmap flavour $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_[vt_tag $flavour]_220121a.gds }]
set lefs [lmap lef [concat [list $tech_lef] $cell_lefs $memory_lefs] { file normalize $lef }]
# klayout reads a LEF path from the DEF's folder, so every path is made absolute
foreach {name lef lib} $partition_views {
  lappend lefs [file normalize $lef]
  lappend layouts $::env(FLOW_BUILD)/$name/final.gds
}
exec $::env(PYTHON_EXE) flow/gds.py --tech $platform_dir/KLayout/asap7.lyt --def $results/final.def \
  --top $top --lef {*}$lefs --gds {*}$layouts --allow-empty {fakeram.*} --out $results/final.gds >@ stdout 2>@ stderr
puts "13_gds: [file size $results/final.gds] bytes"
