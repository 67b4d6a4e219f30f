# Verilog netlist of a layout database, without fill, taps and decaps
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_lef $platform/lef/$::env(SHADOW_MASTER).lef
read_db $::env(INPUT_DB)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "final_netlist: [llength [[ord::get_db_block] getInsts]] instances in $::env(INPUT_DB), [llength $physical] physical masters left out"
