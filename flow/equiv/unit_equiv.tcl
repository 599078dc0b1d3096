yosys -import

set unit $::env(EQUIV_UNIT)

# Both designs are elaborated flat, with the clock gate model in place of the kit's cell. The proof
# steps every register at every step, so a register behind a clock gate is proved through its data
# input, and the gate's output net, matched by name, proves that both gates open on the same cycles.
proc elaborate { name files } {
  global unit
  read_slang --top $unit --ignore-assertions {*}$files
  setattr -unset init
  hierarchy -check -top $unit
  yosys proc
  opt_clean
  async2sync
  yosys rename $unit $name
  design -stash $name
}

elaborate gold $::env(EQUIV_GOLD)
elaborate gate $::env(EQUIV_GATE)

# PROOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
tee -o $::env(EQUIV_REPORT) equiv_status
equiv_status -assert
