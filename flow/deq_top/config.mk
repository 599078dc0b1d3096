export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_DIR = $(PROJECT_ROOT)/flow/deq_top
PORT_DIR = $(PROJECT_ROOT)/flow/deq_port

export DESIGN_NAME = deq_top
export DESIGN_NICKNAME = deq_top
export PLATFORM = ihp-sg13g2

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/deq_top/deq_top.v
export SDC_FILE ?= $(PROJECT_ROOT)/flow/sdc/deq_top_flow.sdc
export TOP_SDC := $(SDC_FILE)

# KIT AND PARTITION VIEWS
KIT_DIR ?= $(PROJECT_ROOT)/build/kit
include $(KIT_DIR)/kit.mk
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/deq_port/views
export PARTITION_MASTER = deq_port
# The top's own flow reads the partition's abstract without ANTENNADIFFAREA. OpenROAD counts a
# pin's diffusion as protecting the net on every layer, and with it the top's antenna repair left
# a gate beside u_port0 at a cumulative Metal4 ratio of 207 against 200 in the strict deck (run
# release_2_1b). Release 2.0's abstract had no diffusion areas, and its top had no marker.
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/deq_port_flow.lef
export SLOW_LIB_FILES += $(PARTITION_VIEWS)/deq_port_slow_1p08V_125C.lib
export TYP_LIB_FILES += $(PARTITION_VIEWS)/deq_port_typ_1p20V_25C.lib
export FAST_LIB_FILES += $(PARTITION_VIEWS)/deq_port_fast_1p32V_m40C.lib
export CORNERS = slow fast
# Repair estimates take sign-off's capacitance scaling by corner, as in the partition.
export LAYER_PARASITICS_FILE = $(PORT_DIR)/wire_rc.tcl

# The platform adds the scan clock gate to its own list, and the kit's list replaces it whole.
override export DONT_USE_CELLS = $(KIT_DONT_USE_CELLS)

# FLOORPLAN
export CHANNEL_WIDTH = 60
# The strip is sized for the wires that cross beside the channel at half the horizontal tracks
# and for the bus registers beside the crossing (doc/plan.rst, floorplan).
export STRIP_HEIGHT = 231.84
export OUTER_MARGIN = 10
export PARTITION_HALO = 5
export CORE_INSET = 4.80 3.78
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/die.tcl
export MAKE_TRACKS = $(PORT_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PORT_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PORT_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export TAPCELL_TCL = $(TOP_DIR)/rows.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/crossing_vias.tcl
export CROSSING_VIA_CLEARANCE = 40
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The buffers of the bus ports start out in the channel legs, which have no rows, and are
# legalized into the middle strip up to a partition height away.
export LEGALIZE_REACH = 1500
export DETAIL_PLACEMENT_ARGS = -max_displacement $(LEGALIZE_REACH)
export REACH_TCL = $(TOP_DIR)/reach.tcl
export SCAN_CHAIN_CLOCKS = clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PORT_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export GATE_SDC = $(PROJECT_ROOT)/flow/sdc/func_case.sdc $(TOP_SDC)
export POST_DETAIL_PLACE_TCL = $(PORT_DIR)/place_gate.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/regions.tcl
export SIDE_FENCE_DEPTH = 150
# The bands beside the centre crossing are held to MOUTH_DENSITY percent during global placement
# (mouths.tcl): left free, the bus registers, port buffers and chain compare gathered there at 52%
# and global route used Metal2 over its tracks in 89 gcells of the crossing (runs/crossing.rst).
export MOUTH_DENSITY = 35
export MOUTH_WIDTH = 260
export MOUTH_DEPTH = 115.92
# The partitions' pin fields at the strip's edges beside the channel are kept free of cells, so
# that the bus turns into its registers in the middle of the strip (mouths.tcl).
export EDGE_KEEPOUT = 40
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/mouths.tcl

# SPARE CELLS
# The top's rows lie in narrow regions beside the partitions, so a greedy cover of their whole row
# area takes the place of a lattice; cells that the tree and the ECO rounds add there later are
# covered too. Candidates stand on every fourth row by height. On the top's floorplan a radius of
# 250 um took 26 groups (4,788 um2), 200 um 35 groups (6,461 um2, over 2.5% of the cell area).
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
export SPARE_RADIUS = 250
export SPARE_MARGIN = 10
export SPARE_PITCH =
export SPARE_OFFSET =
export SPARE_AVOID =

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, at the leaves and along the root. The
# builder balances each partition clock pin against the insertion delay in the partition view.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(REACH_TCL)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/cts_repair.tcl
export REBUFFER_CHAINS_TCL = $(TOP_DIR)/rebuffer_chains.tcl

# REPAIR
export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
# Every call of the detailed router rips up and routes again the whole top in its first
# iterations (runs/pd_top.rst), so every cell is added before it (pre_route.tcl): buffers and
# stronger cells from a repair of slew and load against the limits less PRE_ROUTE_SLEW_MARGIN and
# PRE_ROUTE_CAP_MARGIN percent, diodes at the partition edges and behind the top's input ports,
# and antenna repair of the global routes against the ratios less ANTENNA_MARGIN percent. The
# router runs to convergence with no iteration cap, and writes its violations after every
# iteration so that those inside the centre crossing can be counted (crossing.py --drc).
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/pre_route.tcl
export PRE_ROUTE_SLEW_MARGIN = 50
export PRE_ROUTE_CAP_MARGIN = 20
export PRE_ROUTE_SETUP_MARGIN = 0.20
export PRE_ROUTE_HOLD_MARGIN = 0.10
export ANTENNA_MARGIN = 50
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISH
# Decap cells are left out, because placed after routing they break the Metal1 spacing rule.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
PARTITION_GDS ?= $(PARTITION_VIEWS)/deq_port.gds
export GDS_FILES += $(PARTITION_GDS)
