CHECKS := build/checks
CHECK_THREADS ?= 2
# The final partition is the base variant after the hold ECO.
PORT_BASE ?= build/deq_port/results/ihp-sg13g2/deq_port/eco
# The final top is the base variant after its two ECO rounds and its hold round.
TOP_BASE ?= build/deq_top/results/ihp-sg13g2/deq_top/eco3
PORT_FINAL_NETLIST ?= $(PORT_BASE)/6_final.v
TOP_FINAL_NETLIST ?= $(TOP_BASE)/6_final.v
PORT_FINAL_ODB ?= $(PORT_BASE)/6_final.odb
TOP_FINAL_ODB ?= $(TOP_BASE)/6_final.odb
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: checks checks-bad flat-timing flat-timing-bad scan-shift scan-shift-bad four-state four-state-bad \
	floorplan-check-final floorplan-check-top-final utilization-check-bad channels-check channels-check-bad \
	hold-check hold-check-bad cells-check-final cells-check-final-bad

# Every check runs even after a failure, so that one run shows all the misses.
FINAL_CHECKS := flat-timing scan-shift lockstep unpack-test hop-test rx-test rx-mutant-proof servo-test directed-test booth-mutant-proof farrow-lockstep unit-equiv four-state floorplan-check-final floorplan-check-top-final channels-check \
	hold-check cells-check-final antenna-strict liberty-check
BAD_CHECKS := flat-timing-bad scan-shift-bad lockstep-bad lockstep-mend-bad unpack-test-bad hop-test-bad rx-test-bad servo-test-bad directed-test-bad farrow-lockstep-bad unit-equiv-bad booth-proof-bad four-state-bad utilization-check-bad channels-check-bad hold-check-bad \
	cells-check-final-bad antenna-strict-bad liberty-check-bad

checks:
	failed=""; \
	for check in $(FINAL_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "CHECKS FAIL:$$failed"; exit 1; }; \
	echo "CHECKS PASS: $(words $(FINAL_CHECKS)) checks"

checks-bad:
	failed=""; \
	for check in $(BAD_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "BAD INPUTS NOT REFUSED:$$failed"; exit 1; }; \
	echo "BAD INPUTS REFUSED: $(words $(BAD_CHECKS)) checks"

# FLAT TIMING
# The two levels are linked flat, from netlists written here from the final databases with their
# antenna diodes (write_netlist.tcl), and every partition copy reads the partition's parasitics.
# Each mode and corner gets an sta session of its own. Parasitics and constraints are those of the
# two levels' sign-off runs: each corner's extraction of each level, and the top's constraints as
# its sign-off run applied them (its effective SDC of each mode and corner). Sourced again in the
# flat netlist, the top's SDC would count its port budgets from a mean clock arrival that takes in
# the partitions' registers and SRAMs too, which the top's sign-off run leaves out, so the budgets
# moved by about 0.7 ns; and the flow's netlists leave out the diodes, which left 189 nets with
# partial parasitics (runs/signoff_pass6.rst). Both sign-off runs must have read the final
# databases that are checked here.
FLAT_TOP_SIGNOFF ?= build/signoff/deq_top
FLAT_PORT_SIGNOFF ?= build/signoff/deq_port
FLAT_TOP_SPEF ?= $(FLAT_TOP_SIGNOFF)/parasitics/CORNER.spef
FLAT_PORT_SPEF ?= $(FLAT_PORT_SIGNOFF)/parasitics/CORNER.spef
FLAT_PORT_SPEFS ?= $(FLAT_PORT_SPEF) $(FLAT_PORT_SPEF) $(FLAT_PORT_SPEF) $(FLAT_PORT_SPEF)
FLAT_SDC ?= $(FLAT_TOP_SIGNOFF)/timing/MODE/CORNER/effective.sdc
TOP_SIGNOFF := signoff/deq_top.toml
FLAT_MODES ?= $(shell $(PYTHON) -c "import tomllib; \
	print(' '.join(mode['name'] for mode in tomllib.load(open('$(TOP_SIGNOFF)', 'rb'))['mode']))")
# Corner, then the cells' view and the SRAM's. The SRAM has no -40 C view, so its -55 C view stands in.
FLAT_CORNERS ?= slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C \
	fast:fast_1p32V_m40C:fast_1p32V_m55C

FLAT_PORT_NETLIST = $(CHECKS)/flat/deq_port.v
FLAT_TOP_NETLIST = $(CHECKS)/flat/deq_top.v
FLAT_DIODES ?= 1

flat-timing:
	mkdir -p $(CHECKS)/flat
	test -n "$(FLAT_MODES)"
	$(PYTHON) flow/check/signoff_inputs.py $(FLAT_TOP_SIGNOFF)/report.json $(TOP_FINAL_ODB)
	$(PYTHON) flow/check/signoff_inputs.py $(FLAT_PORT_SIGNOFF)/report.json $(PORT_FINAL_ODB)
	NETLIST_DIODES=$(FLAT_DIODES) NETLIST_ODB=$(PORT_FINAL_ODB) NETLIST_OUT=$(FLAT_PORT_NETLIST) $(CHECK_OPENROAD) flow/check/write_netlist.tcl \
	  > $(CHECKS)/flat/deq_port_netlist.log 2>&1 || { tail -5 $(CHECKS)/flat/deq_port_netlist.log; exit 1; }
	NETLIST_DIODES=$(FLAT_DIODES) NETLIST_ODB=$(TOP_FINAL_ODB) NETLIST_OUT=$(FLAT_TOP_NETLIST) $(CHECK_OPENROAD) flow/check/write_netlist.tcl \
	  > $(CHECKS)/flat/deq_top_netlist.log 2>&1 || { tail -5 $(CHECKS)/flat/deq_top_netlist.log; exit 1; }
	failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    IFS=: read -r name cells sram <<< "$$corner"; \
	    log=$(CHECKS)/flat/$${mode}_$$name.log; \
	    sdc="$(FLAT_SDC)"; top_spef="$(FLAT_TOP_SPEF)"; port_spefs="$(FLAT_PORT_SPEFS)"; \
	    sdc=$${sdc//MODE/$$mode}; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$name FLAT_SDC="$${sdc//CORNER/$$cells}" \
	      FLAT_LIBS="$(KIT)/lib/sg13g2_stdcell_$$cells.lib $(SRAM_DIR)/lib/$(SRAM)_$$sram.lib" \
	      FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      FLAT_TOP_SPEF="$${top_spef//CORNER/$$cells}" FLAT_PORT_SPEFS="$${port_spefs//CORNER/$$cells}" \
	      sta -no_init -no_splash -exit -threads $(CHECK_THREADS) flow/check/flat_timing.tcl > $$log 2>&1 \
	      || failed="$$failed $$mode/$$name"; \
	    grep -E '^(PASS|FAIL|Parasitics|Note|FLAT TIMING|Error)' $$log || echo "FAIL $$mode $$name: no verdict in $$log"; \
	  done; \
	done; \
	test -z "$$failed" || { echo "FLAT TIMING FAIL:$$failed"; exit 1; }; \
	echo "FLAT TIMING PASS: every mode and corner"

# The third partition copy gets first no SPEF, then only the first half of its nets, and then both
# levels are linked without their antenna diodes. Each must fail the run rather than leave nets
# without parasitics or with part of them.
FLAT_BAD_SPEF = $(FLAT_PORT_SIGNOFF)/parasitics/slow_1p08V_125C.spef

flat-timing-bad:
	mkdir -p $(CHECKS)/flat_bad
	rm -f $(CHECKS)/flat_bad/missing.spef
	nets=$$(grep -c '^\*D_NET' $(FLAT_BAD_SPEF)); \
	  awk -v half=$$((nets / 2)) '/^\*D_NET/ { seen++ } seen > half { exit } { print }' $(FLAT_BAD_SPEF) \
	  > $(CHECKS)/flat_bad/half.spef
	for spef in missing half; do \
	  status=0; $(MAKE) --no-print-directory flat-timing CHECKS=$(CHECKS)/flat_bad/$$spef FLAT_MODES=func \
	    FLAT_CORNERS=slow:slow_1p08V_125C:slow_1p08V_125C \
	    FLAT_PORT_SPEFS="$(FLAT_BAD_SPEF) $(FLAT_BAD_SPEF) $(CHECKS)/flat_bad/$$spef.spef $(FLAT_BAD_SPEF)" \
	    > $(CHECKS)/flat_bad/$$spef.log 2>&1 || status=$$?; \
	  grep -E '^(Error|FAIL func slow|FLAT TIMING FAIL)' $(CHECKS)/flat_bad/$$spef.log; test $$status -ne 0; \
	done
	grep -q 'missing.spef is missing' $(CHECKS)/flat_bad/missing/flat/func_slow.log
	status=0; $(PYTHON) flow/check/signoff_inputs.py $(FLAT_TOP_SIGNOFF)/report.json $(PORT_FINAL_ODB) \
	  > $(CHECKS)/flat_bad/inputs.log || status=$$?; cat $(CHECKS)/flat_bad/inputs.log; test $$status -eq 1
	grep -q '^FAIL $(PORT_FINAL_ODB): not an input' $(CHECKS)/flat_bad/inputs.log
	grep -q '^FAIL func slow: [0-9]* drivers without parasitics' $(CHECKS)/flat_bad/half/flat/func_slow.log
	status=0; $(MAKE) --no-print-directory flat-timing CHECKS=$(CHECKS)/flat_bad/nodiodes FLAT_MODES=func \
	  FLAT_CORNERS=slow:slow_1p08V_125C:slow_1p08V_125C FLAT_DIODES=0 > $(CHECKS)/flat_bad/nodiodes.log 2>&1 || status=$$?; \
	  grep -E '^(Error|FAIL func slow|FLAT TIMING FAIL)' $(CHECKS)/flat_bad/nodiodes.log; test $$status -ne 0
	grep -q '^FAIL func slow: [0-9]* drivers with partial parasitics' $(CHECKS)/flat_bad/nodiodes/flat/func_slow.log

# SCAN SHIFT
# Every chain of each level's final netlist is flushed with scan_en and test_mode high, every
# clock toggling and every reset inactive.
SCAN_SHIFT = $(PYTHON) flow/check/scan_shift.py --liberty $(SLOW_LIB) --macro-liberty $(SRAM_SLOW_LIB) \
	--lef $(KIT)/lef/sg13g2_stdcell.lef --gate-model flow/check/sg13g2_slgcp_1.v --threads $(CHECK_THREADS)

scan-shift:
	status=0; \
	$(SCAN_SHIFT) --top deq_port --netlist $(PORT_FINAL_NETLIST) --work $(CHECKS)/scan/deq_port || status=1; \
	$(SCAN_SHIFT) --top deq_top --netlist $(PORT_FINAL_NETLIST) $(TOP_FINAL_NETLIST) --work $(CHECKS)/scan/deq_top \
	  || status=1; \
	exit $$status

# Two scan flops of the partition trade their scan data inputs.
scan-shift-bad:
	mkdir -p $(CHECKS)/scan_bad
	$(PYTHON) flow/check/spoil_scan.py $(PORT_FINAL_NETLIST) $(CHECKS)/scan_bad/deq_port.v
	status=0; $(SCAN_SHIFT) --top deq_port --netlist $(CHECKS)/scan_bad/deq_port.v --work $(CHECKS)/scan_bad/deq_port \
	  > $(CHECKS)/scan_bad/run.log || status=$$?; \
	  cat $(CHECKS)/scan_bad/run.log; test $$status -eq 1
	grep -q '^FAIL chain .* bits differ' $(CHECKS)/scan_bad/run.log

# FOUR-STATE SIMULATION
FOUR_STATE_RTL ?= $(TOP_RTL)
FOUR_STATE_MODELS = $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	flow/check/sg13g2_slgcp_1.v

four-state:
	mkdir -p $(CHECKS)/four_state
	iverilog -g2012 -s four_state_tb -o $(CHECKS)/four_state/sim.vvp $(FOUR_STATE_RTL) $(FOUR_STATE_MODELS) \
	  flow/check/four_state_tb.sv > $(CHECKS)/four_state/build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(CHECKS)/four_state/build.log | tail -20; exit 1; }
	vvp -n $(CHECKS)/four_state/sim.vvp | tee $(CHECKS)/four_state/run.log
	grep -q '^FOUR STATE PASS' $(CHECKS)/four_state/run.log

# The pass-through bus's output valid loses its reset in a copy of its RTL.
four-state-bad:
	mkdir -p $(CHECKS)/four_state_bad
	sed '/^ *bus_out_valid <= 1.b0;$$/d' rtl/bus_pipe.sv > $(CHECKS)/four_state_bad/bus_pipe.sv
	! cmp -s rtl/bus_pipe.sv $(CHECKS)/four_state_bad/bus_pipe.sv
	status=0; $(MAKE) --no-print-directory four-state CHECKS=$(CHECKS)/four_state_bad \
	  FOUR_STATE_RTL="$(patsubst rtl/bus_pipe.sv,$(CHECKS)/four_state_bad/bus_pipe.sv,$(TOP_RTL))" || status=$$?; \
	  test $$status -ne 0
	grep -q '^FOUR STATE FAIL' $(CHECKS)/four_state_bad/four_state/run.log

# FINAL FLOORPLAN AND UTILIZATION
# The floorplan check at the final stage holds the partition to at least 53% utilization: every
# standard cell but fill (clock tree, repair and hold buffers, ties and antenna diodes included) and
# the four SRAMs, over the core area. Fill is left out because it takes whatever space is left.
floorplan-check-final:
	CHECK_STAGE=final CHECK_LEVEL=deq_port CHECK_CONFIG=flow/deq_port/config.mk \
	  CHECK_LIMITS=signoff/deq_port.limits.toml CHECK_ODB=$(PORT_FINAL_ODB) $(CHECK_OPENROAD) flow/check/floorplan.tcl

floorplan-check-top-final:
	CHECK_STAGE=final CHECK_LEVEL=deq_top CHECK_CONFIG=flow/deq_top/config.mk \
	  CHECK_LIMITS=signoff/deq_top.limits.toml CHECK_ODB=$(TOP_FINAL_ODB) $(CHECK_OPENROAD) flow/check/floorplan.tcl

# Copies of the final databases lose half of their cell area and then get unconnected buffers
# named as hold buffers, 15% of what is left, and the partitions of the top's east column move
# 30 um east.
SPOIL_FINAL = $(CHECK_OPENROAD) flow/check/spoil_final.tcl

utilization-check-bad:
	mkdir -p $(CHECKS)/final
	SPOIL_IN=$(PORT_FINAL_ODB) SPOIL_OUT=$(CHECKS)/final/deq_port_spoiled.odb $(SPOIL_FINAL)
	status=0; CHECK_STAGE=final CHECK_LEVEL=deq_port CHECK_CONFIG=flow/deq_port/config.mk \
	  CHECK_LIMITS=signoff/deq_port.limits.toml CHECK_ODB=$(CHECKS)/final/deq_port_spoiled.odb \
	  $(CHECK_OPENROAD) flow/check/floorplan.tcl > $(CHECKS)/final/utilization_bad.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|FLOORPLAN)' $(CHECKS)/final/utilization_bad.log; test $$status -ne 0
	grep -q '^FAIL utilization/final' $(CHECKS)/final/utilization_bad.log

# CHANNELS
channels-check:
	CHANNEL_ODB=$(TOP_FINAL_ODB) $(CHECK_OPENROAD) flow/check/channels.tcl

channels-check-bad:
	mkdir -p $(CHECKS)/final
	SPOIL_IN=$(TOP_FINAL_ODB) SPOIL_OUT=$(CHECKS)/final/deq_top_spoiled.odb $(SPOIL_FINAL)
	status=0; CHANNEL_ODB=$(CHECKS)/final/deq_top_spoiled.odb $(CHECK_OPENROAD) flow/check/channels.tcl \
	  > $(CHECKS)/final/channels_bad.log 2>&1 || status=$$?; cat $(CHECKS)/final/channels_bad.log; test $$status -ne 0
	grep -q '^FAIL u_port0 east to u_port1: plain channel 90.00 um' $(CHECKS)/final/channels_bad.log

# HOLD BUFFERS
hold-check:
	status=0; \
	HOLD_ODB=$(PORT_FINAL_ODB) $(CHECK_OPENROAD) flow/check/hold_buffers.tcl || status=1; \
	HOLD_ODB=$(TOP_FINAL_ODB) $(CHECK_OPENROAD) flow/check/hold_buffers.tcl || status=1; \
	exit $$status

hold-check-bad:
	mkdir -p $(CHECKS)/final
	SPOIL_IN=$(PORT_FINAL_ODB) SPOIL_OUT=$(CHECKS)/final/deq_port_spoiled.odb $(SPOIL_FINAL)
	SPOIL_IN=$(TOP_FINAL_ODB) SPOIL_OUT=$(CHECKS)/final/deq_top_spoiled.odb $(SPOIL_FINAL)
	for level in deq_port deq_top; do \
	  log=$(CHECKS)/final/$${level}_hold_bad.log; \
	  status=0; HOLD_ODB=$(CHECKS)/final/$${level}_spoiled.odb $(CHECK_OPENROAD) flow/check/hold_buffers.tcl \
	    > $$log 2>&1 || status=$$?; \
	  tail -1 $$log; test $$status -ne 0; grep -q '^HOLD BUFFERS FAIL' $$log; \
	done

# OFF-LIST CELLS ON THE FINAL VIEWS
# Unlike cells-check, which takes whatever views exist, this names the final ones, so a missing one fails.
FINAL_VIEWS = $(PORT_FINAL_ODB) $(PORT_FINAL_NETLIST) $(TOP_FINAL_ODB) $(TOP_FINAL_NETLIST)

cells-check-final:
	$(PYTHON) flow/cells/check_cells.py --kit $(KIT) $(FINAL_VIEWS)

cells-check-final-bad:
	mkdir -p $(CHECKS)/cells_bad
	status=0; $(MAKE) --no-print-directory cells-check-final PORT_FINAL_ODB=$(CHECKS)/cells_bad/6_final.odb \
	  > $(CHECKS)/cells_bad/run.log 2>&1 || status=$$?; \
	  cat $(CHECKS)/cells_bad/run.log; test $$status -ne 0
	grep -q "can't check: $(CHECKS)/cells_bad/6_final.odb: no such file" $(CHECKS)/cells_bad/run.log

# STRICT ANTENNA DECK
# The kit's antenna deck takes a net for protected once any diffusion joins it, even where only a
# higher metal makes the join, and the router's check reads the gate and diffusion areas of a
# partition's pins but not the partial metal areas behind them, so neither of the two sees the whole
# antenna of a gate behind a partition pin. This check runs a copy of the
# kit's deck, made at run time under build/ and never kept in the repository, in which a net
# counts as protected at a layer only where a diffusion of more than 0.16 um2 is joined to it at
# or below that layer; then every marker fails. It reads each level's final GDS, the top's with
# the partitions merged.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_DECK = $(CHECKS)/antenna/strict.drc
PORT_FINAL_GDS ?= $(PORT_BASE)/6_final.gds
TOP_FINAL_GDS ?= $(TOP_BASE)/6_final.gds
ANTENNA_LEVELS ?= deq_port:$(PORT_FINAL_GDS) deq_top:$(TOP_FINAL_GDS)

.PHONY: antenna-strict antenna-strict-bad
$(STRICT_DECK): $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

antenna-strict: $(STRICT_DECK)
	failed=""; \
	for pair in $(ANTENNA_LEVELS); do \
	  level=$${pair%%:*}; gds=$${pair#*:}; \
	  test -f $$gds || { echo "FAIL $$level: no GDS $$gds"; failed="$$failed $$level"; continue; }; \
	  rm -f $(CHECKS)/antenna/$$level.lyrdb; \
	  klayout -b -r $(STRICT_DECK) -rd input=$$gds -rd topcell=$$level -rd report=$(abspath $(CHECKS))/antenna/$$level.lyrdb \
	    > $(CHECKS)/antenna/$$level.log 2>&1 || { echo "FAIL $$level: deck stopped, $(CHECKS)/antenna/$$level.log"; failed="$$failed $$level"; continue; }; \
	  $(PYTHON) flow/check/antenna_count.py $(CHECKS)/antenna/$$level.lyrdb $$level || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "STRICT ANTENNA FAIL:$$failed"; exit 1; }

# One gate under a 100 x 100 um Metal1 plate with no diffusion on its net.
antenna-strict-bad: $(STRICT_DECK)
	mkdir -p $(CHECKS)/antenna_bad
	$(PYTHON_EXE) flow/check/antenna_bad.py $(CHECKS)/antenna_bad/antenna_bad.gds
	status=0; $(MAKE) --no-print-directory antenna-strict CHECKS=$(CHECKS)/antenna_bad \
	  ANTENNA_LEVELS=antenna_bad:$(CHECKS)/antenna_bad/antenna_bad.gds > $(CHECKS)/antenna_bad/run.log 2>&1 || status=$$?; \
	  cat $(CHECKS)/antenna_bad/run.log; test $$status -ne 0
	grep -q '^FAIL antenna_bad: Ant.b_Metal1 1 markers' $(CHECKS)/antenna_bad/run.log
