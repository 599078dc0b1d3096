yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(KIT_DIR)
set slow_lib $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(SRAM_LIB)
file mkdir $out

# CELLS AND MACROS AS BLACK BOXES
read_liberty -lib -overwrite -setattr liberty_cell $slow_lib
read_liberty -lib -overwrite $sram_lib

# PARTITIONS AS BLACK BOXES
# Each hardened partition is elaborated from its own RTL and then emptied, so that the level above
# sees its exact ports.
foreach module $::env(SYNTH_BLACKBOXES) {
  read_slang --top $module {*}$::env(SYNTH_BLACKBOX_FILES)
  blackbox $module
}

# ELABORATION
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top
setattr -set keep 1 t:sg13g2_slgcp_1

# INLINED INSTANCES
# An instance marked (* inline *) in the RTL is flattened into its parent, so that constants on its
# inputs reach its logic (the phase detector's multiplier by 4,881). Every other instance keeps its
# hierarchy.
setattr -set keep_hierarchy 1 t:*
setattr -unset keep_hierarchy a:inline
flatten
setattr -unset keep_hierarchy t:*

# COARSE
synth -top $top -run :fine -noabc
tee -o $out/latches.rpt select -list t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH*
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH*

# FINE
# Adders get the Kogge-Stone carry tree, because the default ripple carry is far too slow at the slow corner.
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:\$_*DFF*

# FLIP-FLOPS
# Only sg13g2_dfrbpq_1 is offered, so that scan replacement is one swap to sg13g2_sdfrbpq_1.
dfflibmap -liberty $slow_lib -dont_use sg13g2_dfrbp_* -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf*
opt
setundef -zero

# LOGIC
# The partition's cells are mapped for area (amap, the project's script). The delay mapping of the
# platform script rebuilt balanced adder trees as nand networks at nearly twice the cells, and the
# area mapping costs the partition's data paths about 0.8 ns before wires, where each had more
# than 2 ns in hand. The top keeps the platform's delay mapping (SYNTH_ABC_SCRIPT), because the
# area mapping left the hub's counter chain 2 ns over the period after the clock tree.
if { [info exists ::env(SYNTH_ABC_SCRIPT)] && $::env(SYNTH_ABC_SCRIPT) != "" } {
  set abc_script $::env(SYNTH_ABC_SCRIPT)
} else {
  set abc_script [file normalize [file dirname [info script]]/abc.script]
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 10.0"
close $constraints
abc -script $abc_script -liberty $slow_lib -constr $out/abc.constr \
  -D $::env(CLOCK_PERIOD_PS) -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_tiehi -dont_use sg13g2_tielo
splitnets
opt_clean -purge

# TIES AND CHECKS
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
select -assert-none t:\$*
tee -o $out/check.rpt check -assert -mapped

# OUTPUT
tee -o $out/stat.rpt stat -liberty $slow_lib -liberty $sram_lib
tee -q -o $out/stat.json stat -json -liberty $slow_lib -liberty $sram_lib
write_verilog -noexpr -noattr -nohex -nodec $out/$top.v
