# SCAN FLOPS
# Flops are swapped before the power grid is built, because scan_replace crashes on this kit
# once the grid exists.
set_dft_config -clock_mixing no_mix
scan_replace
