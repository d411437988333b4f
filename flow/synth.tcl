# ============================================================================
# synth.tcl              Synthesis of the cell searcher to sky130hd
# ============================================================================
yosys -import
source flow/config.tcl

set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

# Without --keep-hierarchy the elaborated design is flat, and every cell and
# wire keeps its hierarchical name (u_hist_ram0.u_macro).
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# The release withdrew the 512x32 shape.
select -assert-none t:$withdrawn_sram_pattern
select -assert-count 8 t:$sram_master

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Adders map to Kogge-Stone carry logic and to gates, never to the kit's
# full adder, which takes 1.2 ns at the slow corner.
synth -top $design -flatten -noabc -extra-map $synth_adder_map

# Flip-flops are named after the register they hold.
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell [concat $dont_use $synth_dont_use] {
  lappend dont_use_args -dont_use $cell
}

techmap -map $platform_dir/cells_latch_hd.v
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $synth_abc_driver"
puts $handle "set_load $synth_abc_load_ff"
close $handle

# Delay-oriented mapping (map, not the area-recovering &nf script)
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -liberty $slow_lib {*}$dont_use_args \
  -constr $constraint_file -D $synth_period_ps

splitnets
opt_clean -purge

# One tie cell for every constant pin, so that each stands beside its load
hilomap -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
select -assert-none t:$withdrawn_sram_pattern
select -assert-count 8 t:$sram_master
check -assert -mapped

tee -o $out_dir/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib
tee -q -o $out_dir/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
