# SPEF of a routed database by the kit's extraction rules, which serve every corner
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_lef $platform/lef/$::env(SHADOW_MASTER).lef
read_db $::env(INPUT_DB)

# Extraction crashes on a database without wires, so that is caught first
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  puts "extract_parasitics: FAIL no routed net in $::env(INPUT_DB)"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "extract_parasitics: $routed routed nets extracted to $::env(SPEF_FILE)"
