SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

PYTHON ?= python3
THREADS ?= 4
TEST ?= workload

# Yosys's ABC hangs where TERM is unset and TMPDIR is long.
export TMPDIR := /tmp

KIT := build/kit
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIB := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
PORT_RTL := $(call design_files,deq_port)
TOP_RTL := $(call design_files,deq_top)

.PHONY: cells cells-cases cells-check synth synth-port synth-top timing-port sim bench model-test farrow-test early-port early-top \
	layouts layouts-port layouts-top signoff-port signoff-top signoff ci clean

# CELL LIST
cells: $(KIT)/kit.mk

$(KIT)/kit.mk: flow/cells/make_kit.py flow/cells/offlist.txt
	$(PYTHON) flow/cells/make_kit.py --out $(KIT)

# The check must name the off-list instance and refuse the unreadable netlist, and the kit script must
# refuse a list with a name that the kit lacks.
cells-cases: $(KIT)/kit.mk
	mkdir -p build/cells
	status=0; $(PYTHON) flow/cells/make_kit.py --list tests/cases/cells_unknown.txt --out build/cells/kit || status=$$?; \
	  test $$status -eq 1 && test ! -e build/cells/kit/kit.mk
	status=0; $(PYTHON) flow/cells/check_cells.py tests/cases/cells_offlist.v | tee build/cells/offlist.log || status=$$?; \
	  test $$status -eq 1 && grep -q 'u_pick (sg13g2_mux4_1)' build/cells/offlist.log
	status=0; $(PYTHON) flow/cells/check_cells.py tests/cases/cells_unparsed.v || status=$$?; test $$status -eq 2

# Every netlist and database that the flow has written so far: synthesis, floorplan, placement,
# clock tree, routing, the final one and the ECO variants of both levels.
CHECKED_VIEWS = $(wildcard build/synth/deq_port/deq_port.v build/synth/deq_top/deq_top.v \
	build/deq_*/results/ihp-sg13g2/deq_*/base/[23456]_[a-z]*.odb build/deq_*/results/ihp-sg13g2/deq_*/base/6_final.v \
	build/deq_*/results/ihp-sg13g2/deq_*/eco*/6_final.odb build/deq_*/results/ihp-sg13g2/deq_*/eco*/6_final.v)

cells-check: $(KIT)/kit.mk
	test -n "$(CHECKED_VIEWS)"
	$(PYTHON) flow/cells/check_cells.py --kit $(KIT) $(CHECKED_VIEWS)

# SYNTHESIS
synth: synth-port synth-top

synth-port: build/synth/deq_port/deq_port.v
synth-top: build/synth/deq_top/deq_top.v

build/synth/deq_port/deq_port.v: $(PORT_RTL) flow/synth/synth.tcl $(KIT)/kit.mk
	mkdir -p $(@D)
	SYNTH_TOP=deq_port SYNTH_OUT=$(@D) SYNTH_FILES="$(PORT_RTL)" SYNTH_BLACKBOXES="" SYNTH_BLACKBOX_FILES="" KIT_DIR=$(abspath $(KIT)) \
	  SRAM_LIB=$(SRAM_SLOW_LIB) CLOCK_PERIOD_PS=7272 yosys -c flow/synth/synth.tcl > $(@D)/yosys.log 2>&1 \
	  || { tail -40 $(@D)/yosys.log; exit 1; }
	$(PYTHON) flow/cells/check_cells.py --kit $(KIT) $@
	$(PYTHON) flow/synth/unit_cells.py $@ --top deq_port --liberty $(SLOW_LIB) $(SRAM_SLOW_LIB) | tee $(@D)/units.txt

build/synth/deq_top/deq_top.v: $(TOP_RTL) flow/synth/synth.tcl $(KIT)/kit.mk
	mkdir -p $(@D)
	SYNTH_TOP=deq_top SYNTH_OUT=$(@D) SYNTH_FILES="$(filter-out rtl/deq_port.sv,$(TOP_RTL))" \
	  SYNTH_BLACKBOXES="deq_port" SYNTH_BLACKBOX_FILES="$(PORT_RTL)" KIT_DIR=$(abspath $(KIT)) \
	  SYNTH_ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_area.script \
	  SRAM_LIB=$(SRAM_SLOW_LIB) CLOCK_PERIOD_PS=7272 yosys -c flow/synth/synth.tcl > $(@D)/yosys.log 2>&1 \
	  || { tail -40 $(@D)/yosys.log; exit 1; }
	$(PYTHON) flow/cells/check_cells.py --kit $(KIT) $@
	$(PYTHON) flow/synth/unit_cells.py $@ --top deq_top --liberty $(SLOW_LIB) $(SRAM_SLOW_LIB) | tee $(@D)/units.txt

# Slow-corner timing of the synthesized partition, with no wires and no buffering of high fanout.
timing-port: build/synth/deq_port/deq_port.v
	TIMING_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIB)" TIMING_NETLIST=$< TIMING_TOP=deq_port \
	  TIMING_SDC="flow/sdc/func_case.sdc flow/sdc/deq_port_func.sdc" sta -no_init -exit flow/synth/timing.tcl \
	  > build/synth/deq_port/timing.rpt 2>&1
	grep -A12 'group path delay\|group clk_' build/synth/deq_port/timing.rpt | head -60

# FLOOR PLAN, PLACEMENT AND LAYOUT
-include flow/pd.mk

# SIMULATION
# One run of the top-level testbench on the RTL, for work outside signoff (make sim TEST=regs).
SIM_MODELS := $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/verilog/sg13g2_stdcell.v

sim: $(KIT)/kit.mk
	mkdir -p build/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module deq_top_tb \
	  -Mdir build/sim/obj $(TOP_RTL) $(SIM_MODELS) $(wildcard tb/*.sv) > build/sim/build.log 2>&1 \
	  || { tail -40 build/sim/build.log; exit 1; }
	build/sim/obj/Vdeq_top_tb +test=$(TEST) +period_ns=7.272 | tee build/sim/$(TEST).log
	grep -qx "BENCH PASS" build/sim/$(TEST).log && ! grep -q "^BENCH FAIL" build/sim/$(TEST).log

bench:
	signoff run signoff/deq_top.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/ci_bench

model-test:
	$(PYTHON) -m pytest -q tests

FARROW_RTL := rtl/deq_pkg.sv rtl/booth_mul.sv rtl/farrow.sv

farrow-test:
	mkdir -p build/farrow
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module farrow_tb -Mdir build/farrow/obj \
	  $(FARROW_RTL) tests/farrow_tb.sv > build/farrow/build.log 2>&1 || { tail -40 build/farrow/build.log; exit 1; }
	build/farrow/obj/Vfarrow_tb +vectors=tests/cases/farrow_vectors.hex | tee build/farrow/run.log
	grep -q '^FARROW PASS' build/farrow/run.log

# EARLY CONSTRAINT CHECKS
PORT_PLACED := build/deq_port/results/ihp-sg13g2/deq_port/base/3_place.odb

early-port:
	signoff run signoff/deq_port.toml -j $(THREADS) --early $(PORT_PLACED) --out build/signoff/ci_early_port

early-top: build/synth/deq_top/deq_top.v
	signoff run signoff/deq_top.toml -j $(THREADS) --early build/synth/deq_top/deq_top.v --out build/signoff/ci_early_top

# SIGN-OFF
# Both levels are rebuilt to GDS, the partition first, since the top reads its views. The
# partition's sign-off run then goes on beside the top's layout; the top's sign-off run follows
# both, since its levels check reads the partition's report; the project's own checks and their
# bad inputs run last, on the same databases and beside each other. Every step runs even after a
# failure, so that one run shows all that is open. The flow repeats exactly only at a fixed thread
# count, so the layouts' count is pinned here (SIGNOFF_CORES), and the counts beside it keep the
# machine's 15 cores busy without oversubscribing them. Logs of the steps that run beside another
# go to build/logs. The multipliers' exhaustive proof, which needs no layout, runs beside the
# layouts at two threads.
SIGNOFF_CORES ?= 10
PORT_SIGNOFF_THREADS ?= 5
TOP_SIGNOFF_THREADS ?= 12
SIGNOFF_CHECK_THREADS ?= 4
RELEASE_THREADS ?= 5
BOOTH_THREADS ?= 2

layouts-port: cells
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout-port
	$(MAKE) --no-print-directory views-port

layouts-top:
	$(MAKE) --no-print-directory layout-top
	$(MAKE) --no-print-directory eco-rounds-top
	$(MAKE) --no-print-directory views-top

layouts: layouts-port
	$(MAKE) --no-print-directory layouts-top

# Each level's whole run writes its figures to runs/signoff.csv. The release bars compare a run's
# figures with that record, so they are applied in runs of their own once it is written: with
# SIGNOFF_RELEASE = 1, make signoff ends with signoff run --release of each level, beside the
# own checks, each into a folder of its own.
SIGNOFF_FLAGS ?= --record
SIGNOFF_RELEASE ?= 0

signoff-port:
	signoff run signoff/deq_port.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/deq_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff:
	mkdir -p build/logs
	failed=""; \
	echo "=== booth-proof, beside the layouts (build/logs/booth_proof.log)"; \
	$(MAKE) --no-print-directory booth-proof THREADS=$(BOOTH_THREADS) > build/logs/booth_proof.log 2>&1 & booth=$$!; \
	echo "=== layouts-port"; \
	$(MAKE) --no-print-directory layouts-port ORFS_CORES=$(SIGNOFF_CORES) || failed="$$failed layouts-port"; \
	echo "=== signoff-port, beside the top's layout (build/logs/signoff_port.log)"; \
	$(MAKE) --no-print-directory signoff-port THREADS=$(PORT_SIGNOFF_THREADS) > build/logs/signoff_port.log 2>&1 & port=$$!; \
	echo "=== layouts-top"; \
	$(MAKE) --no-print-directory layouts-top ORFS_CORES=$(SIGNOFF_CORES) || failed="$$failed layouts-top"; \
	wait $$port || failed="$$failed signoff-port"; \
	tail -5 build/logs/signoff_port.log; \
	echo "=== signoff-top"; \
	$(MAKE) --no-print-directory signoff-top THREADS=$(TOP_SIGNOFF_THREADS) || failed="$$failed signoff-top"; \
	echo "=== checks-bad, beside the checks (build/logs/checks_bad.log)"; \
	$(MAKE) --no-print-directory checks-bad CHECK_THREADS=$(SIGNOFF_CHECK_THREADS) > build/logs/checks_bad.log 2>&1 & bad=$$!; \
	releases=""; \
	if [ "$(SIGNOFF_RELEASE)" = 1 ]; then \
	  for level in deq_port deq_top; do \
	    echo "=== release $$level, beside the checks (build/logs/release_$$level.log)"; \
	    signoff run signoff/$$level.toml -j $(RELEASE_THREADS) --release --out build/signoff/$${level}_release \
	      > build/logs/release_$$level.log 2>&1 & releases="$$releases $$level:$$!"; \
	  done; \
	fi; \
	echo "=== checks"; \
	$(MAKE) --no-print-directory checks CHECK_THREADS=$(SIGNOFF_CHECK_THREADS) || failed="$$failed checks"; \
	wait $$bad || failed="$$failed checks-bad"; \
	tail -3 build/logs/checks_bad.log; \
	for pair in $$releases; do \
	  wait $${pair#*:} || failed="$$failed release-$${pair%%:*}"; \
	  tail -1 build/logs/release_$${pair%%:*}.log; \
	done; \
	wait $$booth || failed="$$failed booth-proof"; \
	tail -1 build/logs/booth_proof.log; \
	test -z "$$failed" || { echo "signoff steps not passed:$$failed"; exit 1; }; \
	echo "signoff steps passed: booth-proof, layouts, signoff-port, signoff-top, checks, checks-bad$(if $(filter 1,$(SIGNOFF_RELEASE)), and both release runs)"

include flow/check.mk
include flow/check/lockstep.mk
include flow/check/unpack.mk
include flow/coverage.mk
include flow/equiv.mk
include flow/booth.mk
include flow/check/farrow.mk
include flow/check/hop.mk
include flow/check/rx.mk
include flow/check/servo.mk
include flow/check/directed.mk
include flow/check/liberty.mk
include flow/check/lef_antenna.mk
include flow/check/spares.mk
include flow/report/figures.mk

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so that one run shows all that is broken.
CI_STEPS := cells cells-cases bench coverage model-test farrow-test farrow-lockstep farrow-lockstep-bad lockstep lockstep-bad lockstep-mend-bad unpack-test unpack-test-bad hop-test hop-test-bad rx-test rx-test-bad rx-mutant-proof servo-test servo-test-bad directed-test directed-test-bad booth-mutant-proof unit-equiv unit-equiv-bad booth-proof-ci booth-proof-bad four-state four-state-bad synth-port synth-top place-port \
	cells-check early-port early-top floorplan-check floorplan-check-bad

ci:
	passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	test -z "$$missed" || echo "failed steps:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/kit build/cells build/synth build/sim
