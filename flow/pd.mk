ORFS_CORES ?= 4
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ORFS_CORES)
PD_LIBRARY = build/kit/kit.mk

PORT_CONFIG := $(CURDIR)/flow/deq_port/config.mk
PORT_WORK := $(CURDIR)/build/deq_port
PORT_RESULTS := $(PORT_WORK)/results/ihp-sg13g2/deq_port/base
PORT_NETLIST := build/synth/deq_port/deq_port.v
PORT_FLOW = $(ORFS) DESIGN_CONFIG=$(PORT_CONFIG) WORK_HOME=$(PORT_WORK) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(PORT_NETLIST) SDC_FILE=$(CURDIR)/flow/sdc/deq_port_flow.sdc
PORT_VIEWS := build/deq_port/views
VIEW_TECH_LEF = $(KIT)/lef/sg13g2_tech.lef
VIEW_CELL_LEF = $(KIT)/lef/sg13g2_stdcell.lef
VIEW_SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef

TOP_CONFIG := $(CURDIR)/flow/deq_top/config.mk
TOP_WORK := $(CURDIR)/build/deq_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/deq_top/base
TOP_NETLIST := build/synth/deq_top/deq_top.v
TOP_PARTITION_VIEWS ?= $(PORT_VIEWS)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) SDC_FILE=$(CURDIR)/flow/sdc/deq_top_flow.sdc \
	PARTITION_VIEWS=$(CURDIR)/$(TOP_PARTITION_VIEWS)

.PHONY: floorplan-port place-port layout-port eco-timing-port eco-port views-port report-port-placed \
	floorplan-top place-top layout-top route-top report-top-placed \
	floorplan-check floorplan-check-top floorplan-check-bad picture-port picture-top congestion-port congestion-top

# PARTITION
floorplan-port: $(PORT_NETLIST) $(PD_LIBRARY)
	$(PORT_FLOW) floorplan

place-port: $(PORT_NETLIST) $(PD_LIBRARY)
	$(PORT_FLOW) place

# Setup by clock in functional mode at both corners, a trial global route for congestion and a
# trial setup repair, none of which is written back.
report-port-placed: place-port
	mkdir -p $(PORT_WORK)/reports_place
	$(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/deq_port/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  TIMING_ODB=$(PORT_RESULTS)/3_place.odb REPORT_DIR=$(PORT_WORK)/reports_place \
	  TIMING_SDC="$(CURDIR)/flow/sdc/func_case.sdc $(CURDIR)/flow/sdc/deq_port_func.sdc"

layout-port: $(PORT_NETLIST) $(PD_LIBRARY)
	$(PORT_FLOW) finish

# The hold ECO works on the routed partition and writes the variant eco beside base. It finds
# its endpoints with the fast-corner constraints and parasitics of the last sign-off run, so
# that run must be on the same database.
PORT_ECO_VARIANT = eco
PORT_ECO_INPUT ?= $(PORT_RESULTS)/6_final.odb
PORT_ECO_SIGNOFF ?= $(CURDIR)/build/signoff/deq_port_base
PORT_ECO_TIMING = $(PORT_ECO_SIGNOFF)/timing/func/fast_1p32V_m40C/effective.sdc
PORT_ECO_SPEF = $(PORT_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# The ECO's endpoints come from a sign-off timing run on the routed base variant.
eco-timing-port:
	test -f $(PORT_ECO_INPUT)
	signoff run signoff/deq_port.toml -j $(ORFS_CORES) --only slack -D odb=$(PORT_ECO_INPUT) --out $(PORT_ECO_SIGNOFF) || true

eco-port:
	test -f $(PORT_ECO_INPUT)
	test -f $(PORT_ECO_TIMING)
	test -f $(PORT_ECO_SPEF)
	for corner in slow_1p08V_125C typ_1p20V_25C; do for report in max_capacitance max_slew; do \
	  test -f $(PORT_ECO_SIGNOFF)/timing/func/$$corner/$$report.rpt; done; done
	$(PORT_FLOW) FLOW_VARIANT=$(PORT_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/deq_port/eco.tcl RUN_LOG_NAME_STEM=eco \
	  CORNERS=fast ECO_ODB=$(PORT_ECO_INPUT) ECO_SDC_OUT=$(PORT_ECO_INPUT:.odb=.sdc) \
	  ECO_SDC=$(PORT_ECO_TIMING) ECO_SPEF=$(PORT_ECO_SPEF) \
	  ECO_BUFFER=sg13g2_buf_1 ECO_HOLD_THRESHOLD=0.04 ECO_PORT_HOLD_THRESHOLD=0 ECO_HOLD_MARGIN=0.06 ECO_MAX_CELLS=3 ECO_MAX_ENDPOINTS=40 \
	  ECO_LOAD_BUFFER=sg13g2_buf_2 ECO_ELECTRICAL="$(foreach corner,slow_1p08V_125C typ_1p20V_25C,$(PORT_ECO_SIGNOFF)/timing/func/$(corner)/max_capacitance.rpt $(PORT_ECO_SIGNOFF)/timing/func/$(corner)/max_slew.rpt)"
	$(PORT_FLOW) FLOW_VARIANT=$(PORT_ECO_VARIANT) do-6_report do-gds

# Each corner's view is written in a session of its own, so that it carries its own clock-to-output.
# The final abstracts take their antenna figures from the routed DEF (flow/views/lef_antenna.py),
# which replace the gate areas that abstract.tcl gives, so a placed view keeps only those.
# The abstract's obstruction covers the pins on the inner edge, where every access wire of the top
# then shorts against it, so the pins are cut out of it.
# PORT_VIEW_STAGE = 3_place gives the views of the placed partition, with estimated wires.
# The final views are written from the partition after the hold ECO.
PORT_VIEW_STAGE ?= 6_final
PORT_FINAL = $(PORT_WORK)/results/ihp-sg13g2/deq_port/$(PORT_ECO_VARIANT)
PORT_VIEW_FINAL ?= $(PORT_FINAL)
PORT_VIEW_RESULTS = $(if $(filter 6_final,$(PORT_VIEW_STAGE)),$(PORT_VIEW_FINAL),$(PORT_RESULTS))
PORT_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# The flow reruns from synthesis whenever it is called with a netlist of its own, so the views
# ask for it only when the database is missing or older than the netlist.
$(PORT_RESULTS)/3_place.odb: $(PORT_NETLIST) $(PD_LIBRARY)
	$(PORT_FLOW) place

$(PORT_RESULTS)/6_final.odb: $(PORT_NETLIST) $(PD_LIBRARY)
	$(PORT_FLOW) finish

$(PORT_FINAL)/6_final.odb: $(PORT_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory eco-timing-port
	$(MAKE) --no-print-directory eco-port

views-port: $(PORT_VIEW_RESULTS)/$(PORT_VIEW_STAGE).odb
	mkdir -p $(PORT_VIEWS)
	$(if $(and $(PORT_VIEW_SIGNOFF),$(filter 6_final,$(PORT_VIEW_STAGE))),$(call views_extraction,signoff/deq_port.toml,$(PORT_VIEW_RESULTS)/6_final.odb,$(PORT_VIEW_SIGNOFF)))
	for pair in $(PORT_CORNERS); do \
	  $(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/deq_port/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${pair%%:*} \
	    CORNERS=$${pair%%:*} CORNER_NAME=$${pair##*:} ABSTRACT_DIR=$(CURDIR)/$(PORT_VIEWS) \
	    ABSTRACT_ODB=$(PORT_VIEW_RESULTS)/$(PORT_VIEW_STAGE).odb ABSTRACT_SPEF=$(PORT_VIEW_RESULTS)/$(PORT_VIEW_STAGE).spef \
	    ABSTRACT_SDC=$(CURDIR)/flow/sdc/deq_port_func.sdc || exit 1; \
	  $(if $(filter 6_final,$(PORT_VIEW_STAGE)),$(call liberty_margin,$(PORT_VIEWS)/deq_port,$(PORT_VIEW_RESULTS)/6_final,$(PORT_VIEW_SIGNOFF),flow/sdc/deq_port_func.sdc,) \
	    || exit 1;) \
	done
	$(PYTHON) flow/deq_port/open_pin_edge.py $(PORT_VIEWS)/deq_port.lef
	if [ $(PORT_VIEW_STAGE) = 6_final ]; then \
	  $(PYTHON) flow/views/lef_antenna.py $(PORT_VIEWS)/deq_port.lef --def $(PORT_VIEW_FINAL)/6_final.def \
	    --tech-lef $(VIEW_TECH_LEF) --cell-lef $(VIEW_CELL_LEF) --cell-lef $(VIEW_SRAM_LEF) || exit 1; \
	fi
	grep -v ANTENNADIFFAREA $(PORT_VIEWS)/deq_port.lef > $(PORT_VIEWS)/deq_port_flow.lef
	if [ $(PORT_VIEW_STAGE) = 6_final ]; then \
	  cp $(PORT_VIEW_FINAL)/6_final.gds $(PORT_VIEWS)/deq_port.gds; \
	  cp $(PORT_VIEW_FINAL)/6_final.v $(PORT_VIEWS)/deq_port.v; \
	  cp $(PORT_VIEW_FINAL)/6_final.spef $(PORT_VIEWS)/deq_port.spef; \
	  cp $(PORT_VIEW_FINAL)/6_final.sdc $(PORT_VIEWS)/deq_port.sdc; \
	  $(call spare_list,$(PORT_VIEW_FINAL)/6_final.odb,$(CURDIR)/$(PORT_VIEWS)/deq_port_spares.csv) || exit 1; \
	fi

# LIBERTY MARGINS
# write_timing_model times the arcs without the constraints' derate, and the parent applies only the
# -cell_delay derate, to the clock-to-output tables. liberty_margin.py times each port in the routed
# database and again through the written model in a parent that holds it alone, with the same
# constraints, and moves each arc until the parent's slack is the database's, on the pessimistic
# side. It also adds the pin limits and the leakage. The SRAM's -55 C view stands for the fast corner.
# Arguments: view stem, database stem, sign-off run (empty: the flow's SPEF), constraints, macro views.
# The flow's 6_final.spef has no corner scaling, and timed with it the arcs read up to 0.12 ns off
# sign-off's at the slow corner, so the arcs are set from a sign-off extraction of the same database.
PORT_VIEW_SIGNOFF ?= $(CURDIR)/build/signoff/deq_port_views
TOP_VIEW_SIGNOFF ?= $(CURDIR)/build/signoff/deq_top_views
liberty_margin = corner=$${pair\#\#*:}; \
	  spef=$(if $(3),$(3)/parasitics/$$corner.spef,$(2).spef); \
	  $(PYTHON) flow/deq_port/liberty_margin.py --lib $(1)_$$corner.lib --odb $(2).odb --spef $$spef \
	    --sdc $(4) --cells $(KIT)/lib/sg13g2_stdcell_$$corner.lib \
	    --macros $(SRAM_DIR)/lib/$(SRAM)_$${corner/m40C/m55C}.lib $(5) --role $${pair%%:*} \
	    --work $(dir $(1))../margins --threads $(ORFS_CORES)

# A sign-off slack run on the database of the views, unless one is newer than it.
# Arguments: sign-off configuration, database, run folder, extra definitions.
views_extraction = if [ ! $(3)/parasitics/slow_1p08V_125C.spef -nt $(2) ]; then \
	  signoff run $(1) -j $(ORFS_CORES) --only slack -D odb=$(2) $(4) --out $(3) || true; fi; \
	  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do test -f $(3)/parasitics/$$corner.spef; done

# TOP
$(PORT_VIEWS)/deq_port.lef:
	$(MAKE) --no-print-directory views-port

floorplan-top: $(TOP_NETLIST) $(PD_LIBRARY) $(TOP_PARTITION_VIEWS)/deq_port.lef
	$(TOP_FLOW) floorplan

place-top: $(TOP_NETLIST) $(PD_LIBRARY) $(TOP_PARTITION_VIEWS)/deq_port.lef
	$(TOP_FLOW) place

report-top-placed: place-top
	mkdir -p $(TOP_WORK)/reports_place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/deq_port/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  TIMING_ODB=$(TOP_RESULTS)/3_place.odb REPORT_DIR=$(TOP_WORK)/reports_place \
	  TIMING_SDC="$(CURDIR)/flow/sdc/func_case.sdc $(CURDIR)/flow/sdc/deq_top_func.sdc"

layout-top: $(TOP_NETLIST) $(PD_LIBRARY) $(TOP_PARTITION_VIEWS)/deq_port.lef
	$(TOP_FLOW) finish

# The flow copies the netlist at every call and then reruns from synthesis, so a change to a
# routing stage restarts from the placed and clock-tree database with these.
route-top:
	test -f $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-route do-finish do-gds

# The top's ECO works on the routed top: diodes on the nets that break an antenna ratio on their
# detailed routes, and stronger cells on the paths that sign-off finds short, read with the
# functional constraints and the slow-corner parasitics of a sign-off slack run on the same
# database (flow/deq_top/eco.tcl). It writes the variant eco beside base.
.PHONY: eco-timing-top eco-top eco-rounds-top
TOP_ECO_VARIANT ?= eco
TOP_ECO_INPUT ?= $(TOP_RESULTS)/6_final.odb
TOP_ECO_SIGNOFF ?= $(CURDIR)/build/signoff/deq_top_base
TOP_ECO_TIMING = $(CURDIR)/flow/sdc/func_case.sdc $(CURDIR)/flow/sdc/deq_top_func.sdc
TOP_ECO_SPEF = $(TOP_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef

eco-timing-top:
	test -f $(TOP_ECO_INPUT)
	signoff run signoff/deq_top.toml -j $(ORFS_CORES) --only slack -D odb=$(TOP_ECO_INPUT) -D port_views=$(TOP_PARTITION_VIEWS) \
	  --out $(TOP_ECO_SIGNOFF) || true

eco-top:
	test -f $(TOP_ECO_INPUT)
	test -f $(TOP_ECO_SPEF)
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/deq_top/eco.tcl RUN_LOG_NAME_STEM=eco \
	  CORNERS=slow ECO_ODB=$(TOP_ECO_INPUT) ECO_SDC_OUT=$(TOP_ECO_INPUT:.odb=.sdc) \
	  ECO_SDC="$(TOP_ECO_TIMING)" ECO_SPEF=$(TOP_ECO_SPEF) \
	  ECO_SETUP_MARGIN=0.05 ECO_STAGE_DELAY=0.50 ECO_BUFFER=sg13g2_buf_8 ECO_ANTENNA_MARGIN=20 ECO_ANTENNA_ROUNDS=3 \
	  ECO_ELECTRICAL="$(TOP_ECO_SIGNOFF)/timing/func/slow_1p08V_125C/max_capacitance.rpt $(TOP_ECO_SIGNOFF)/timing/func/slow_1p08V_125C/max_slew.rpt"
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds

# Two rounds: the second starts from the first's database and its own sign-off slack run, and
# writes the variant eco2. A third round (eco-hold-top) then mends hold on eco2, and its variant
# eco3 is the final top.
TOP_ECO_FINAL = eco3
eco-rounds-top:
	$(MAKE) --no-print-directory eco-timing-top eco-top
	$(MAKE) --no-print-directory eco-timing-top eco-top TOP_ECO_VARIANT=eco2 \
	  TOP_ECO_INPUT=$(TOP_WORK)/results/ihp-sg13g2/deq_top/eco/6_final.odb TOP_ECO_SIGNOFF=$(CURDIR)/build/signoff/deq_top_eco
	$(MAKE) --no-print-directory eco-hold-top

# HOLD ROUND
# The partition's hold ECO (flow/deq_port/eco.tcl) on the top, with the functional constraints and
# fast-corner parasitics of a sign-off slack run on eco2. The same round gives a clock pin over
# 0.14 ns of slew at the typical corner in that run a buffer on its wire (sign-off allows 150 ps). Its input paths count too: the bus inputs
# into u_bus_pipe/first_data met hold at +0.020 ns in the top's sign-off run and at 0.000 ns in flat
# timing on the same database (runs/signoff_pass6.rst), so every endpoint under 0.04 ns is mended
# up to 0.06 ns.
TOP_HOLD_INPUT ?= $(TOP_WORK)/results/ihp-sg13g2/deq_top/eco2/6_final.odb
TOP_HOLD_SIGNOFF ?= $(CURDIR)/build/signoff/deq_top_eco2
TOP_HOLD_TIMING = $(TOP_HOLD_SIGNOFF)/timing/func/fast_1p32V_m40C/effective.sdc
TOP_HOLD_SPEF = $(TOP_HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

.PHONY: eco-hold-top
eco-hold-top:
	test -f $(TOP_HOLD_INPUT)
	$(MAKE) --no-print-directory eco-timing-top TOP_ECO_INPUT=$(TOP_HOLD_INPUT) TOP_ECO_SIGNOFF=$(TOP_HOLD_SIGNOFF)
	test -f $(TOP_HOLD_TIMING)
	test -f $(TOP_HOLD_SPEF)
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_FINAL) run RUN_SCRIPT=$(CURDIR)/flow/deq_port/eco.tcl RUN_LOG_NAME_STEM=eco \
	  CORNERS=fast ECO_ODB=$(TOP_HOLD_INPUT) ECO_SDC_OUT=$(TOP_HOLD_INPUT:.odb=.sdc) \
	  ECO_SDC=$(TOP_HOLD_TIMING) ECO_SPEF=$(TOP_HOLD_SPEF) \
	  ECO_BUFFER=sg13g2_buf_1 ECO_HOLD_THRESHOLD=0.04 ECO_PORT_HOLD_THRESHOLD=0.04 ECO_HOLD_MARGIN=0.06 \
	  ECO_MAX_CELLS=3 ECO_MAX_ENDPOINTS=300 ECO_LOAD_BUFFER=sg13g2_buf_2 \
	  ECO_ELECTRICAL="$(foreach corner,slow_1p08V_125C typ_1p20V_25C,$(TOP_HOLD_SIGNOFF)/timing/func/$(corner)/max_capacitance.rpt $(TOP_HOLD_SIGNOFF)/timing/func/$(corner)/max_slew.rpt)" \
	  ECO_CLOCK_TSV=$(TOP_HOLD_SIGNOFF)/timing/func/typ_1p20V_25C/sta.tsv ECO_CLOCK_SLEW=0.14 ECO_CLOCK_BUFFER=sg13g2_buf_16
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO_FINAL) do-6_report do-gds

# The top's views are written as the partition's are, each corner in a session of its own, and
# each session loads the partition's Liberty of its corner for the four instances. TOP_VIEW_RESULTS
# and TOP_VIEW_PARTITION can name another routed top and the partition views it was built on.
# The top's pins lie on all four edges, and each is cut out of the obstruction on its layer.
# Both levels' views from their final databases.
.PHONY: views views-top
views: views-port views-top

TOP_VIEW_RESULTS ?= $(TOP_WORK)/results/ihp-sg13g2/deq_top/$(TOP_ECO_FINAL)
TOP_VIEW_PARTITION ?= $(CURDIR)/$(PORT_VIEWS)
TOP_VIEW_WORK ?= $(TOP_WORK)
TOP_VIEWS ?= build/deq_top/views
TOP_CORNERS = $(PORT_CORNERS)

views-top: $(TOP_VIEW_RESULTS)/6_final.odb
	mkdir -p $(TOP_VIEWS)
	$(if $(TOP_VIEW_SIGNOFF),$(call views_extraction,signoff/deq_top.toml,$(TOP_VIEW_RESULTS)/6_final.odb,$(TOP_VIEW_SIGNOFF),-D port_views=$(TOP_VIEW_PARTITION)))
	for pair in $(TOP_CORNERS); do \
	  $(TOP_FLOW) WORK_HOME=$(TOP_VIEW_WORK) PARTITION_VIEWS=$(TOP_VIEW_PARTITION) run \
	    RUN_SCRIPT=$(CURDIR)/flow/deq_port/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${pair%%:*} \
	    CORNERS=$${pair%%:*} CORNER_NAME=$${pair##*:} ABSTRACT_DIR=$(abspath $(TOP_VIEWS)) \
	    ABSTRACT_ODB=$(TOP_VIEW_RESULTS)/6_final.odb ABSTRACT_SPEF=$(TOP_VIEW_RESULTS)/6_final.spef \
	    ABSTRACT_SDC=$(CURDIR)/flow/sdc/deq_top_func.sdc || exit 1; \
	  $(call liberty_margin,$(TOP_VIEWS)/deq_top,$(TOP_VIEW_RESULTS)/6_final,$(TOP_VIEW_SIGNOFF),flow/sdc/deq_top_func.sdc,$(TOP_VIEW_PARTITION)/deq_port_$${pair##*:}.lib) \
	    || exit 1; \
	done
	$(PYTHON) flow/deq_top/abstract_pins.py $(TOP_VIEWS)/deq_top.lef --def $(TOP_VIEW_RESULTS)/6_final.def \
	  --block-lef $(TOP_VIEW_PARTITION)/deq_port.lef
	$(PYTHON) flow/views/lef_antenna.py $(TOP_VIEWS)/deq_top.lef --def $(TOP_VIEW_RESULTS)/6_final.def \
	  --tech-lef $(VIEW_TECH_LEF) --cell-lef $(VIEW_CELL_LEF) --block-lef $(TOP_VIEW_PARTITION)/deq_port.lef
	cp $(TOP_VIEW_RESULTS)/6_final.gds $(TOP_VIEWS)/deq_top.gds
	cp $(TOP_VIEW_RESULTS)/6_final.v $(TOP_VIEWS)/deq_top.v
	cp $(TOP_VIEW_RESULTS)/6_final.spef $(TOP_VIEWS)/deq_top.spef
	cp $(TOP_VIEW_RESULTS)/6_final.sdc $(TOP_VIEWS)/deq_top.sdc
	$(call spare_list,$(TOP_VIEW_RESULTS)/6_final.odb,$(abspath $(TOP_VIEWS))/deq_top_spares.csv)

# FLOORPLAN CHECKS
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit -threads $(ORFS_CORES) flow/check/floorplan.tcl

floorplan-check:
	test -f $(PORT_RESULTS)/3_place.odb
	CHECK_LEVEL=deq_port CHECK_CONFIG=$(PORT_CONFIG) CHECK_LIMITS=signoff/deq_port.limits.toml \
	  CHECK_ODB=$(PORT_RESULTS)/3_place.odb $(FLOORPLAN_CHECK)

floorplan-check-top:
	test -f $(TOP_RESULTS)/3_place.odb
	CHECK_LEVEL=deq_top CHECK_CONFIG=$(TOP_CONFIG) CHECK_LIMITS=signoff/deq_top.limits.toml \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(FLOORPLAN_CHECK)

# The check must refuse a placed partition with a turned macro, a pin moved to the outer edge,
# a cell in a keep-out and a broken chain, and name each of them.
floorplan-check-bad:
	test -f $(PORT_RESULTS)/3_place.odb
	SPOIL_IN=$(PORT_RESULTS)/3_place.odb SPOIL_OUT=$(PORT_WORK)/spoiled.odb \
	  openroad -no_init -no_splash -exit flow/check/spoil.tcl
	status=0; CHECK_LEVEL=deq_port CHECK_CONFIG=$(PORT_CONFIG) CHECK_LIMITS=signoff/deq_port.limits.toml \
	  CHECK_ODB=$(PORT_WORK)/spoiled.odb $(FLOORPLAN_CHECK) > $(PORT_WORK)/spoiled.log 2>&1 || status=$$?; \
	  cat $(PORT_WORK)/spoiled.log; test $$status -ne 0
	grep -q '^FAIL macros/orientation' $(PORT_WORK)/spoiled.log
	grep -q '^FAIL pins/sides' $(PORT_WORK)/spoiled.log
	grep -q '^FAIL keepouts' $(PORT_WORK)/spoiled.log
	grep -q '^FAIL chains/0' $(PORT_WORK)/spoiled.log
	grep -q '^FLOORPLAN CHECK FAIL' $(PORT_WORK)/spoiled.log

# LAYOUT PICTURES
# runs/deq_port_STAGE.png and runs/deq_top_STAGE.png are made here from a stage's database
# (PICTURE_STAGE = 3_place or 6_final).
PICTURE = $(PYTHON_EXE) flow/deq_port/picture.py
PICTURE_STAGE ?= 3_place
PICTURE_NAME = $(if $(filter 3_place,$(PICTURE_STAGE)),place,final)

picture-port:
	$(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/deq_port/write_def.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=$(PORT_RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=$(PORT_WORK)/$(PICTURE_STAGE).def
	$(PICTURE) $(PORT_WORK)/$(PICTURE_STAGE).def runs/deq_port_$(PICTURE_NAME).png --width 900 \
	  $$(sed 's/^/--lef /' $(PORT_WORK)/$(PICTURE_STAGE).def.lefs)

picture-top:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/deq_port/write_def.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=$(TOP_WORK)/$(PICTURE_STAGE).def
	$(PICTURE) $(TOP_WORK)/$(PICTURE_STAGE).def runs/deq_top_$(PICTURE_NAME).png --width 900 \
	  $$(sed 's/^/--lef /' $(TOP_WORK)/$(PICTURE_STAGE).def.lefs)

# CONGESTION MAPS
# runs/deq_port_congestion.png and runs/deq_top_congestion.png: the nets of each gcell over its tracks,
# in the fuller direction, from the route guides of the last global route of the base variant.
congestion-port:
	$(PYTHON) flow/report/congestion_map.py $(PORT_RESULTS)/route.guide runs/deq_port_congestion.png \
	  --tech-lef $(KIT)/lef/sg13g2_tech.lef --def $(PORT_RESULTS)/6_final.def --layers Metal2 Metal3 Metal4 Metal5 \
	  | tee $(PORT_WORK)/congestion.txt

congestion-top:
	$(PYTHON) flow/report/congestion_map.py $(TOP_RESULTS)/route.guide runs/deq_top_congestion.png --scale 2 \
	  --tech-lef $(KIT)/lef/sg13g2_tech.lef --def $(TOP_RESULTS)/6_final.def \
	  --layers Metal2 Metal3 Metal4 Metal5 TopMetal1 | tee $(TOP_WORK)/congestion.txt

# FUNCTIONAL ECO
# Optional, for a later change of the RTL on the final databases; make signoff does not run it.
# A patch compares the netlist from which the final databases were built (ECO_OLD_PORT_NETLIST,
# ECO_OLD_TOP_NETLIST, kept aside before the RTL changed) with the new synthesis. The registers
# whose next state changed get the fan-in cones of their changed pins from the new netlist, reusing
# every gate that the database still has, and the dead gates of the old cones are removed. New
# cells are placed with every other cell locked, and only the touched nets are routed again. The
# patched partition is the variant $(PORT_PATCH_VARIANT), and the patched top, after a closing round
# of its ECO, the variant $(TOP_CLOSE_VARIANT); each needs its own sign-off configuration with a
# [frozen] table on the database it started from.
ECO_LIBERTY = $(SLOW_LIB) $(SRAM_SLOW_LIB)
ECO_PREFIX ?= patch_
ECO_OLD_PORT_NETLIST ?= build/synth_frozen/deq_port/deq_port.v
ECO_OLD_TOP_NETLIST ?= build/synth_frozen/deq_top/deq_top.v
PORT_PATCH := build/deq_port/patch
PORT_PATCH_START ?= $(PORT_FINAL)/6_final.odb
PORT_PATCH_VARIANT ?= patch

.PHONY: patch-port patch-top close-top
$(PORT_PATCH)/patch.tcl: $(PORT_PATCH_START) $(ECO_OLD_PORT_NETLIST) build/synth/deq_port/deq_port.v flow/eco/netlist_patch.py \
		flow/eco/db_insts.tcl
	mkdir -p $(@D)
	DUMP_ODB=$(PORT_PATCH_START) DUMP_OUT=$(@D)/db_insts.txt openroad -no_init -no_splash -exit flow/eco/db_insts.tcl > $(@D)/db_insts.log 2>&1
	$(PYTHON) flow/eco/netlist_patch.py --old $(ECO_OLD_PORT_NETLIST) --new build/synth/deq_port/deq_port.v --top deq_port \
	  --liberty $(ECO_LIBERTY) --db-insts $(@D)/db_insts.txt --prefix $(ECO_PREFIX) --out $(@D) | tee $(@D)/summary.txt

patch-port: $(PORT_PATCH)/patch.tcl
	$(PORT_FLOW) FLOW_VARIANT=$(PORT_PATCH_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply_patch.tcl RUN_LOG_NAME_STEM=eco_patch \
	  CORNERS=slow ECO_ODB=$(PORT_PATCH_START) ECO_SDC=$(PORT_PATCH_START:.odb=.sdc) ECO_SDC_OUT=$(PORT_PATCH_START:.odb=.sdc) \
	  ECO_PATCH=$(CURDIR)/$(PORT_PATCH)/patch.tcl ECO_PREFIX=$(ECO_PREFIX)
	$(PORT_FLOW) FLOW_VARIANT=$(PORT_PATCH_VARIANT) do-6_report do-gds

TOP_PATCH := build/deq_top/patch
TOP_PATCH_START ?= $(TOP_WORK)/results/ihp-sg13g2/deq_top/$(TOP_ECO_FINAL)/6_final.odb
TOP_PATCH_VARIANT ?= patch
TOP_CLOSE_VARIANT ?= patch_closed

$(TOP_PATCH)/patch.tcl: $(TOP_PATCH_START) $(ECO_OLD_TOP_NETLIST) build/synth/deq_top/deq_top.v build/synth/deq_port/deq_port.v \
		flow/eco/netlist_patch.py flow/eco/db_insts.tcl
	mkdir -p $(@D)
	DUMP_ODB=$(TOP_PATCH_START) DUMP_OUT=$(@D)/db_insts.txt openroad -no_init -no_splash -exit flow/eco/db_insts.tcl > $(@D)/db_insts.log 2>&1
	$(PYTHON) flow/eco/netlist_patch.py --old $(ECO_OLD_TOP_NETLIST) --new build/synth/deq_top/deq_top.v --top deq_top \
	  --liberty $(ECO_LIBERTY) --blackbox build/synth/deq_port/deq_port.v --db-insts $(@D)/db_insts.txt \
	  --prefix $(ECO_PREFIX) --out $(@D) | tee $(@D)/summary.txt

# The top's patch reads the views of the patched partition (TOP_PARTITION_VIEWS), and an ECO round
# of the top then mends what sign-off finds over the load or slew limit on it, since the router's
# new wires beside a patch add coupling to nets left close to the limit.
patch-top: $(TOP_PATCH)/patch.tcl $(TOP_PARTITION_VIEWS)/deq_port.lef
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_PATCH_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco/apply_patch.tcl RUN_LOG_NAME_STEM=eco_patch \
	  CORNERS=slow ECO_ODB=$(TOP_PATCH_START) ECO_SDC=$(TOP_PATCH_START:.odb=.sdc) ECO_SDC_OUT=$(TOP_PATCH_START:.odb=.sdc) \
	  ECO_PATCH=$(CURDIR)/$(TOP_PATCH)/patch.tcl ECO_PREFIX=$(ECO_PREFIX)
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_PATCH_VARIANT) do-6_report do-gds

close-top:
	$(MAKE) --no-print-directory eco-timing-top eco-top TOP_ECO_VARIANT=$(TOP_CLOSE_VARIANT) \
	  TOP_ECO_INPUT=$(TOP_WORK)/results/ihp-sg13g2/deq_top/$(TOP_PATCH_VARIANT)/6_final.odb \
	  TOP_ECO_SIGNOFF=$(CURDIR)/build/signoff/deq_top_$(TOP_PATCH_VARIANT)

# PLACED CELLS BY UNIT
# Standard cells and their area on each level's final database, by the unit that owns them; the
# flow's own buffers and the wrappers count to the level.
UNIT_LEFS = $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef $(PORT_VIEWS)/deq_port.lef
PORT_UNITS = u_rx_frontend u_ebuf_write u_ebuf_read u_iq_unpack u_farrow u_pi_servo u_hop_delay u_port_regs
TOP_UNITS = u_hub_ref u_chain_compare u_reg_port u_bus_pipe u_rx_retime u_ul_retime

.PHONY: unit-report
unit-report:
	mkdir -p build/deq_port build/deq_top
	$(PYTHON) flow/report/unit_cells_placed.py $(PORT_BASE)/6_final.def --lef $(UNIT_LEFS) --units $(PORT_UNITS) \
	  | tee build/deq_port/units_placed.txt
	$(PYTHON) flow/report/unit_cells_placed.py $(TOP_BASE)/6_final.def --lef $(UNIT_LEFS) --units $(TOP_UNITS) \
	  | tee build/deq_top/units_placed.txt
