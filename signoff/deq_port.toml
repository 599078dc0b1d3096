include = "signoff/deq_port.limits.toml"
design = "designs/deq_port.json"

# The final partition is the routed base variant after the hold ECO (variant eco). A scratch
# database can stand in with -D odb=PATH and -D gds=PATH.
[vars]
odb = "build/deq_port/results/ihp-sg13g2/deq_port/eco/6_final.odb"
gds = "build/deq_port/results/ihp-sg13g2/deq_port/eco/6_final.gds"

[files]
synth = "build/synth/deq_port/deq_port.v"
odb = "$odb"
gds = "$gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func_case.sdc", "flow/sdc/deq_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/deq_port_shift.sdc"]

# PORT BUDGETS
# Each link to the top runs between a top register and a register behind the partition pin, so
# the top takes 60% of the period outside and the partition keeps the rest.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[timing]
max_fanout = 8

# MACROS
# The SRAM ships no Liberty at -40 C, so its -55 C view stands for the fast corner.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through deq_reset_sync in each domain (rst_rx_n also in the core domain)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls every reset, and holds the pins during shift"

[[crossing]]
scheme = "synchroniser"
from = ["*wptr_gray*", "*marker_toggle*", "*rx_locked*"]
reason = "Gray-coded write pointer, marker toggle, false-marker toggle and lock flag, each through a two-flop deq_sync"

[[crossing]]
scheme = "qualified"
from = ["*marker_addr_rx*", "*rx_lane*", "*hop_records_rx*", "*hop_count_rx*", "*hop_sum_rx*"]
reason = "held for a whole hyperframe and captured on the synchronized marker toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

# REVIEW CASES
[[extra_bench]]
top = "deq_case_tb"
files = ["rtl/hub_ref.sv", "rtl/chain_compare.sv", "rtl/reg_port.sv", "rtl/bus_pipe.sv", "rtl/rx_retime.sv", "rtl/ul_retime.sv", "rtl/deq_top.sv", "tb/deq_tb_pkg.sv", "tb/deq_link_source.sv", "tb/deq_framer.sv", "tb/deq_uplink_scoreboard.sv", "tb/deq_bench_env.sv", "tests/deq_case_tb.sv"]
plusargs = ["+test=offset", "+test=rate", "+test=jump", "+test=rejoin", "+test=rx_phase", "+test=limits"]

# COLLISION CASES
[[extra_bench]]
top = "deq_access_tb"
files = ["rtl/hub_ref.sv", "rtl/chain_compare.sv", "rtl/reg_port.sv", "rtl/bus_pipe.sv", "rtl/rx_retime.sv", "rtl/ul_retime.sv", "rtl/deq_top.sv", "tb/deq_tb_pkg.sv", "tb/deq_link_source.sv", "tb/deq_framer.sv", "tb/deq_uplink_scoreboard.sv", "tb/deq_bench_env.sv", "tests/deq_access_tb.sv"]
plusargs = ["+test=release", "+test=hub", "+test=rx", "+test=copies"]

# COVERAGE
[[extra_bench]]
top = "deq_cover_tb"
files = ["rtl/hub_ref.sv", "rtl/chain_compare.sv", "rtl/reg_port.sv", "rtl/bus_pipe.sv", "rtl/rx_retime.sv", "rtl/ul_retime.sv", "rtl/deq_top.sv", "tb/deq_tb_pkg.sv", "tb/deq_link_source.sv", "tb/deq_framer.sv", "tests/deq_cover_tb.sv"]
plusargs = ["+test=regs", "+test=rx", "+test=compare", "+test=servo", "+test=rate"]

# POWER
[power]
workload = "test=workload"
