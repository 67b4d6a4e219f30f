# Hand-off views of the final layout. VIEW=abstract writes LEF, netlist and SDC; VIEW=timing writes the Liberty
# of one corner (VIEW_CORNER), in a session that loads only that corner.
set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
set views $::env(RESULTS_DIR)/views
set design $::env(DESIGN_NAME)

if {$::env(VIEW) eq "abstract"} {
  source $flow_dir/setup.tcl
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] $views/$design.v
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/$design.sdc
  puts "views: $design.lef, $design.v and $design.sdc written"
  exit
}

# One corner
# With several corners loaded, the fast view takes the slow clock-to-output, which hides hold at the top.
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_lef $platform/lef/$::env(SHADOW_MASTER).lef
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib
read_liberty $platform/lib/NLDM/$::env(SHADOW_MASTER).lib
read_db $::env(INPUT_DB)

# Constraints without set_driving_cell, because write_timing_model would count the clock port's driver
# into every arc. Shift is held off, as in the functional mode of sign-off.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: ${design}_$corner.lib written"
