# Final stage: database, DEF and netlist of the routed layout, then extraction and timing on its parasitics
set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/backend.tcl
set_propagated_clock [all_clocks]
set results $::env(RESULTS_DIR)

# Layout files
# They are written ahead of extract_parasitics, because extraction drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
set physical_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R]
write_verilog -remove_cells $physical_cells $results/final.v
puts "final: final.odb, final.def and final.v written"

# Routing figures
check_antennas
report_wire_length -summary -detailed_route

# Extraction
# ASAP7 has one set of extraction rules, so the slow and the fast corner read the same parasitics.
file mkdir $results/spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/spef/$::env(DESIGN_NAME).spef
foreach corner {ss ff} {
  read_spef -corner $corner $results/spef/$::env(DESIGN_NAME).spef
}
puts "final: parasitics extracted"

report_tree "extracted"
report_stage_timing final
