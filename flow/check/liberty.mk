# LIBERTY AGAINST LAYOUT
# Every setup, hold and recovery arc and every clock-to-output table of each level's slow and fast
# Liberty view is judged against its routed database, timed with the parasitics of the level's
# sign-off run and the level's functional constraints: a parent that holds the model alone must not
# read more slack than the database by more than LIBERTY_ROUNDING.
LIBERTY_ROUNDING ?= 0.005
LIBERTY_PORT_VIEWS ?= build/deq_port/views
LIBERTY_TOP_VIEWS ?= build/deq_top/views
LIBERTY_PORT_SIGNOFF ?= build/signoff/deq_port
LIBERTY_TOP_SIGNOFF ?= build/signoff/deq_top
LIBERTY_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
LIBERTY_LEVELS ?= deq_port deq_top
LIBERTY_RAW_ROOT ?= build

# Arguments: level, corner, Liberty, work folder.
liberty_check = $(PYTHON) flow/check/liberty_check.py --level $(1) --corner $(2) --lib $(3) \
	--odb $(if $(filter deq_top,$(1)),$(TOP_FINAL_ODB),$(PORT_FINAL_ODB)) \
	--spef $(if $(filter deq_top,$(1)),$(LIBERTY_TOP_SIGNOFF),$(LIBERTY_PORT_SIGNOFF))/parasitics/$(2).spef \
	--sdc flow/sdc/$(1)_func.sdc --cells $(KIT)/lib/sg13g2_stdcell_$(2).lib \
	--macros $(SRAM_DIR)/lib/$(SRAM)_$(subst m40C,m55C,$(2)).lib $(if $(filter deq_top,$(1)),$(LIBERTY_PORT_VIEWS)/deq_port_$(2).lib) \
	--work $(4) --threads $(CHECK_THREADS) --rounding $(LIBERTY_ROUNDING)

.PHONY: liberty-check liberty-check-bad

liberty-check:
	failed=""; \
	$(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(LIBERTY_CORNERS), \
	  $(call liberty_check,$(level),$(corner),$(if $(filter deq_top,$(level)),$(LIBERTY_TOP_VIEWS),$(LIBERTY_PORT_VIEWS))/$(level)_$(corner).lib,$(CHECKS)/liberty/$(level)_$(corner)) \
	    || failed="$$failed $(level)/$(corner)";)) \
	test -z "$$failed" || { echo "LIBERTY CHECK FAIL:$$failed"; exit 1; }; \
	echo "LIBERTY CHECK PASS: $(words $(LIBERTY_LEVELS)) levels, $(words $(LIBERTY_CORNERS)) corners"

# The partition's slow view with the setup arc of hub_strobe 20 ps short.
LIBERTY_BAD = $(CHECKS)/liberty_bad/deq_port_slow_1p08V_125C.lib

liberty-check-bad:
	mkdir -p $(CHECKS)/liberty_bad
	$(PYTHON) flow/check/liberty_bad.py $(LIBERTY_PORT_VIEWS)/deq_port_slow_1p08V_125C.lib $(LIBERTY_BAD) \
	  --pin hub_strobe --kind setup_rising --table rise_constraint --amount 0.020
	status=0; $(call liberty_check,deq_port,slow_1p08V_125C,$(LIBERTY_BAD),$(CHECKS)/liberty_bad/run) \
	  > $(CHECKS)/liberty_bad/run.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|LIBERTY CHECK|Error)' $(CHECKS)/liberty_bad/run.log; test $$status -eq 1
	grep -q '^FAIL deq_port slow_1p08V_125C: hub_strobe setup_rising rise to clk_core: optimistic by' $(CHECKS)/liberty_bad/run.log
	test $$(grep -c '^FAIL' $(CHECKS)/liberty_bad/run.log) -eq 1

# The raw views that write_timing_model gives (build/LEVEL/margins/LEVEL_CORNER_raw.lib), the
# views as release 2.0 handed them over, judged in the same way. A report of their optimism and
# pessimism, not a check: it is expected to find optimistic arcs, and it fails only if it can't run.
.PHONY: liberty-raw-report
liberty-raw-report:
	mkdir -p $(CHECKS)/liberty_raw
	failed=""; \
	$(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(LIBERTY_CORNERS), \
	  status=0; $(call liberty_check,$(level),$(corner),$(LIBERTY_RAW_ROOT)/$(level)/margins/$(level)_$(corner)_raw.lib,$(CHECKS)/liberty_raw/$(level)_$(corner)) \
	    > $(CHECKS)/liberty_raw/$(level)_$(corner).log 2>&1 || status=$$?; \
	  test $$status -le 1 && grep -q '^LIBERTY CHECK' $(CHECKS)/liberty_raw/$(level)_$(corner).log \
	    || failed="$$failed $(level)/$(corner)"; \
	  grep -Ev '^(FAIL|Warning)' $(CHECKS)/liberty_raw/$(level)_$(corner).log;)) \
	test -z "$$failed" || { echo "LIBERTY RAW REPORT could not run:$$failed"; exit 1; }

# The top's sign-off times the partitions through their views. Its worst slack by clock, from each
# of its timing sessions rebuilt here, is set beside the flat timing check's (a report; run it
# after make signoff-top and make flat-timing).
BYCLOCK_TOP_SIGNOFF ?= build/signoff/deq_top
.PHONY: top-by-clock
top-by-clock:
	mkdir -p $(CHECKS)/by_clock
	for sta in $(BYCLOCK_TOP_SIGNOFF)/timing/*/*/sta.tcl; do \
	  run=$$(basename $$(dirname $$(dirname $$sta)))_$$(basename $$(dirname $$sta)); \
	  BYCLOCK_STA=$$sta $(CHECK_OPENROAD) flow/report/slack_by_clock.tcl > $(CHECKS)/by_clock/$$run.log 2>&1 || exit 1; \
	  grep ' WNS ' $(CHECKS)/by_clock/$$run.log > $(CHECKS)/by_clock/$$run.txt; \
	done
	$(PYTHON) flow/report/by_clock_compare.py --top $(CHECKS)/by_clock --flat $(CHECKS)/flat
