# Kit views read by every session: LEFs, and the Liberty of one corner
proc read_physical_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$::env(BANK_MASTER).lef
  read_lef $platform/lef/$::env(SHADOW_MASTER).lef
}

# With a corner name the views go to that corner of a multi-corner session, else to the only one
proc read_corner_libraries {corner {target ""}} {
  set platform $::env(PLATFORM_DIR)
  set lib_dir $::env(LIB_DIR)
  set tag [string toupper $corner]
  set where [expr {$target eq "" ? {} : [list -corner $target]}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$where $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib
    read_liberty {*}$where $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib
    read_liberty {*}$where $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib
    read_liberty {*}$where $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib
    read_liberty {*}$where $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty {*}$where $platform/lib/NLDM/$::env(BANK_MASTER).lib
  read_liberty {*}$where $platform/lib/NLDM/$::env(SHADOW_MASTER).lib
}
