# Copy of a layout database with eight more banks and every second standard cell swapped to SLVT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_lef $platform/lef/$::env(SHADOW_MASTER).lef
read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set bank [$db findMaster $::env(BANK_MASTER)]
for {set index 0} {$index < 8} {incr index} {
  set extra [odb::dbInst_create $block $bank "crowd_layout_bank_$index"]
  $extra setLocation 0 0
  $extra setPlacementStatus PLACED
}

set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[incr index] % 2 || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set slvt [$db findMaster ${stem}SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
write_db $::env(OUTPUT_DB)
puts "crowd_layout: 8 banks added, $swapped of $index standard cells swapped to SLVT"
