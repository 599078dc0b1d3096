export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
PORT_DIR = $(PROJECT_ROOT)/flow/deq_port

export DESIGN_NAME = deq_port
export DESIGN_NICKNAME = deq_port
export PLATFORM = ihp-sg13g2

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/deq_port/deq_port.v
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/deq_port_flow.sdc
export PORT_SDC := $(SDC_FILE)

# KIT VIEWS
KIT_DIR ?= $(PROJECT_ROOT)/build/kit
include $(KIT_DIR)/kit.mk
export SRAM_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(KIT_SRAM_LEF)
export GDS_FILES += $(KIT_SRAM_GDS)
export SLOW_LIB_FILES += $(KIT_SRAM_SLOW_LIB)
export TYP_LIB_FILES += $(KIT_SRAM_TYP_LIB)
export FAST_LIB_FILES += $(KIT_SRAM_FAST_LIB)
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(PORT_DIR)/wire_rc.tcl

# The platform adds the scan clock gate to its own list, and the kit's list replaces it whole.
override export DONT_USE_CELLS = $(KIT_DONT_USE_CELLS)

# FLOORPLAN
export FINAL_UTILIZATION = 0.53
# Cell area of the routed partition over the synthesized cell area with scan flops. The first
# routed pass measured 1.12, and the load repair after global routing adds a little.
export CELL_GROWTH = 1.13
# An explicit die height (um, a multiple of 6.72) replaces the derived one; the width follows at 3:2.
# The derived die is 1,008.00 um high at 53%, with a strip gap of 75.62 um. Every wire between band 2
# and band 1 crosses strip B in the gap, since the macros block the vertical layers: at 987.84 um
# (gap 45.01 um) the placed trial routed globally, but the repair after the clock tree ran the gap
# over capacity and global routing stopped (GRT-0232).
export DIE_HEIGHT =
export DIE_MARGINS = 15.36 10.08
# The two strips of release 1.x need a core of 2 x 702.83 um plus the strip gap, a die at least
# 987.84 um high. The column plan (flow/deq_port/macros.tcl) fits smaller dies, but its stacked
# pairs put the bank mux 400 um from half of its macros, and a routed trial missed setup there by
# 1.14 ns, so the strips stay.
export MACRO_PLAN = strips
export BAND2_HEIGHT = 110
export MACRO_HALO = 10
export MIN_STRIP_GAP = 70
export PRE_FLOORPLAN_TCL = $(PORT_DIR)/die.tcl
export MAKE_TRACKS = $(PORT_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PORT_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PORT_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PORT_DIR)/macros.tcl
export TAPCELL_TCL = $(PORT_DIR)/rows.tcl
export PDN_TCL = $(PORT_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_CLOCKS = clk_core clk_rx
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PORT_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PORT_DIR)/pins.tcl
export GATE_SDC = $(PROJECT_ROOT)/flow/sdc/func_case.sdc $(PORT_SDC)
export POST_DETAIL_PLACE_TCL = $(PORT_DIR)/place_gate.tcl

# SPARE CELLS
# Groups stand on a hex lattice planned SPARE_MARGIN um inside the radius, since legalization
# moves their centres, and a greedy cover reaches the row area that the lattice misses. The whole
# row area is covered, sampled every SPARE_SAMPLE um along every row, because the clock tree and
# the hold repair put buffers among the SRAM banks where no cell stood at placement (38 such cells
# lay 123 to 185 um from every group when only the placed cells were covered). The band 2 box
# beside the strip B gap is the global-route hot spot of release 2.0 and takes a group only when
# nothing else reaches a point there. A radius of 120 um takes 53 groups, 2.6% of the placed cell
# area and about 2.2% of the final.
export SPARE_TCL = $(PROJECT_ROOT)/flow/spare/spares.tcl
export SPARE_SCAN_TCL = $(PROJECT_ROOT)/flow/spare/spare_scan.tcl
export SPARE_PREFIX = spare_g
export SPARE_MIX = sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 \
	sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1
export SPARE_GATE = sg13g2_slgcp_1
export SPARE_TIE_FANOUT = 8
export SPARE_FREE = sg13g2_sdfrbpq_1
export SPARE_HIGH = sdfrbpq:RESET_B sdfrbpq:D slgcp:GATE slgcp:SCE slgcp:CLK
export SPARE_SPLICED = sdfrbpq:SCD sdfrbpq:SCE sdfrbpq:CLK
export SPARE_SCAN_CLOCK = clk_core
export SPARE_COVER = rows
export SPARE_SAMPLE = 10
export SPARE_RADIUS = 120
export SPARE_MARGIN = 10
export SPARE_PITCH = 190 165
export SPARE_OFFSET = 60 60
export SPARE_AVOID = 560 745.55 880 858.06

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, at the leaves and along the root.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PORT_DIR)/cts_repair.tcl
export REBUFFER_CHAINS_TCL = $(PROJECT_ROOT)/flow/deq_top/rebuffer_chains.tcl

# REPAIR
export SETUP_SLACK_MARGIN = 0.10
# Hold read 0.045 ns worse after extraction than on the global routes.
export HOLD_SLACK_MARGIN = 0.08
# Load and slew repair keep a fifth of the limits in hand, because the global-route estimates
# fell up to 12% short of the extracted loads on the macro outputs.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PORT_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PORT_DIR)/grt_repair.tcl
export SRAM_DIODES_TCL = $(PORT_DIR)/sram_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export ANTENNA_MARGIN = 50
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
# Decap cells are left out, because placed after routing they break the Metal1 spacing rule.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
