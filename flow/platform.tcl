set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# threshold flavours, the first gives flops and clock buffers
set vt_flavours {LVT RVT SLVT}

# unpacked copies of the compressed Liberty files, kept under build/ for ABC and OpenSTA
set library_cache $::env(FLOW_LIBRARY_CACHE)

proc vt_tag {flavour} {
  string map {VT {}} $flavour
}

proc corner_libraries {corner} {
  global library_dir library_cache vt_flavours
  set files {}
  foreach flavour $vt_flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      lappend files $library_cache/asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_$date.lib
    }
    lappend files $library_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

proc flop_library {corner} {
  global library_dir vt_flavours
  return $library_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_${corner}_nldm_220123.lib
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
}

# memories have a typical view only
set memory_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set memory_lefs [lmap name $memory_masters { string cat $platform_dir/lef/$name.lef }]
set memory_libraries [lmap name $memory_masters { string cat $library_dir/$name.lib }]

set primary_tag [vt_tag [lindex $vt_flavours 0]]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$primary_tag
set tie_high [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_tag L]

# DFFHQx4 has no scan twin, so flops are mapped to DFFHQN and swapped for SDFH later
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set synthesis_dont_use [concat $dont_use_cells {SDF* ICG*}]

set scan_swaps {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
