yosys -import

# ELABORATION
read_slang {*}$::env(RX_PROOF_DEFINES) --top rx_mutant_pair {*}$::env(RX_PROOF_FILES)
hierarchy -check -top rx_mutant_pair
yosys proc
flatten
opt_clean

# INDUCTION
# The record clock gates are latches, so every clock becomes logic sampled on one global step.
# Registers start at 0 and the reset is asserted in the first step.
clk2fflogic
opt -fast
sat -tempinduct -prove same 1 -set-at 1 rst_n 0 -set-init-zero -maxsteps $::env(RX_PROOF_STEPS) -show-inputs -verify
