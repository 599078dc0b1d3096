include = "signoff/deq_top.limits.toml"
design = "designs/deq_top.json"

# The final top is the routed base variant after two ECO rounds and a hold round (variant eco3).
# A scratch database can stand in with -D odb=PATH and -D gds=PATH, and other partition views with
# -D port_views=PATH.
[vars]
odb = "build/deq_top/results/ihp-sg13g2/deq_top/eco3/6_final.odb"
gds = "build/deq_top/results/ihp-sg13g2/deq_top/eco3/6_final.gds"
port_views = "build/deq_port/views"

[files]
synth = "build/synth/deq_top/deq_top.v"
odb = "$odb"
gds = "$gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func_case.sdc", "flow/sdc/deq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/deq_top_shift.sdc"]

[timing]
max_fanout = 8

# MACROS
# The SRAM ships no Liberty at -40 C, so its -55 C view stands for the fast corner.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Each view of the partition is written in an openroad session of its own corner.
[[macro]]
name = "deq_port"
lef = "$port_views/deq_port.lef"
gds = "$port_views/deq_port.gds"
lib = { slow_1p08V_125C = "$port_views/deq_port_slow_1p08V_125C.lib", typ_1p20V_25C = "$port_views/deq_port_typ_1p20V_25C.lib", fast_1p32V_m40C = "$port_views/deq_port_fast_1p32V_m40C.lib" }

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 20. The widest top fields (GUARD, TARGET_MANUAL, TOLERANCE) hold 21 bits, and only bits 8:0 go on to the partitions as cfg_wdata, so the register map drops bits 31:21 of every write"

# CROSSINGS
# The partitions take the raw reset pins, so this entry comes before the reset entry that checks
# the top's own synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx*_n"]
to = ["u_port*.rst_core_n", "u_port*.rst_rx_n"]
modes = ["func"]
reason = "reset pins of the partitions, each released through the partition's own deq_reset_sync in every domain it resets, as the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx*_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through deq_reset_sync in each domain here and inside the partitions"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx*_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls every reset, and holds the pins during shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

# REVIEW CASES
[[extra_bench]]
top = "deq_case_tb"
files = ["tb/deq_tb_pkg.sv", "tb/deq_link_source.sv", "tb/deq_framer.sv", "tb/deq_uplink_scoreboard.sv", "tb/deq_bench_env.sv", "tests/deq_case_tb.sv"]
plusargs = ["+test=offset", "+test=rate", "+test=jump", "+test=rejoin", "+test=rx_phase", "+test=limits", "+test=settled"]

# COLLISION CASES
[[extra_bench]]
top = "deq_access_tb"
files = ["tb/deq_tb_pkg.sv", "tb/deq_link_source.sv", "tb/deq_framer.sv", "tb/deq_uplink_scoreboard.sv", "tb/deq_bench_env.sv", "tests/deq_access_tb.sv"]
plusargs = ["+test=release", "+test=hub", "+test=rx", "+test=copies"]

# COVERAGE
[[extra_bench]]
top = "deq_cover_tb"
files = ["tb/deq_tb_pkg.sv", "tb/deq_link_source.sv", "tb/deq_framer.sv", "tests/deq_cover_tb.sv"]
plusargs = ["+test=regs", "+test=rx", "+test=compare", "+test=servo", "+test=rate", "+test=relearn", "+test=stray"]

[[coverage.exclude]]
module = "port_regs"
text = ["default: read_value = '0;"]
reason = "reg_port forwards only the mapped port offsets 0x00 to 0x0C and 0x10 to 0x17, so cfg_addr never holds another value in deq_top. The arm gives read data 0 for the rest of the partition's 8-bit offset."

# POWER
[power]
workload = "test=workload"
