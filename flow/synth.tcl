# Synthesis of flitrx into ASAP7 cells at the SS corner
yosys -import

set lib_dir $::env(LIB_DIR)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(RESULTS_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# Mapping libraries
set cell_libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib]
set seq_lib $kit_lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set icg_lib $kit_lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $kit_lib/fakeram_256x128.lib $kit_lib/fakeregfile_64x64.lib]

set liberty_args {}
foreach lib [concat $cell_libs [list $seq_lib]] {
  lappend liberty_args -liberty $lib
}

# DFFHQx4 has no scan twin and the scan swap expects QN flops, so only DFFHQN is left for dfflibmap.
# The ICG comes from flow/cells/clock_gate.v and is never inferred.
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach lib [concat $cell_libs [list $seq_lib $icg_lib] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Design sources
read_slang --top $::env(DESIGN_NAME) --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$::env(SYNTH_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, hierarchy kept so that every unit can be counted
synth -top $::env(DESIGN_NAME) -run :fine
synth -top $::env(DESIGN_NAME) -run fine:check -noabc
opt -purge

# Registers take the name of the signal that they drive
yosys rename -wire -suffix _reg

# Flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic, timed for the core clock
setundef -zero
abc -D $period_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Cell counts and area by unit, before the hierarchy goes
tee -o $out_dir/synth_units.txt stat -top $::env(DESIGN_NAME) {*}$liberty_args -liberty $icg_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

# Flat netlist
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args -liberty $icg_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
# Names that repeat
# insbuf adds its buffers in an order that changes from run to run, so the buffers take the names of the nets
# that they drive and the design is sorted, so that two runs write the same netlist.
autoname t:BUFx2_ASAP7_75t_L
sort
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
