yosys -import

# ELABORATION
read_slang -G A_WIDTH=$::env(BOOTH_A) -G B_WIDTH=$::env(BOOTH_B) -G LOW=$::env(BOOTH_LOW) -G OUT_WIDTH=$::env(BOOTH_OUT) \
  --top booth_proof_top {*}$::env(BOOTH_FILES)
hierarchy -check -top booth_proof_top
yosys proc
flatten

# AND-INVERTER GRAPH
# The asynchronous resets become synchronous and every register starts at 0, its reset value, so
# that an AIGER latch is exactly one register from its reset state.
async2sync
opt -fast -nosdff -nodffe
techmap
opt -fast -nosdff -nodffe
dffunmap
techmap
setundef -zero -init
aigmap
opt_clean
select -assert-none t:* {t:$_AND_} %d {t:$_NOT_} %d {t:$_DFF_P_} %d
write_aiger -ascii -map $::env(BOOTH_OUT_DIR)/proof.map $::env(BOOTH_OUT_DIR)/proof.aag
