# LOCKSTEP AGAINST RELEASE 1.1
# The present RTL and release 1.1's (ref/rel11) run side by side under the locked testbenches,
# from random register and memory contents, and every output pin of deq_top and of each deq_port
# instance must agree at every edge of every clock once the resets have acted.
LOCKSTEP := build/lockstep
LOCKSTEP_SEED ?= 1
LOCKSTEP_RUN = $(PYTHON) flow/check/lockstep/run.py --threads $(THREADS) --seed $(LOCKSTEP_SEED)

.PHONY: lockstep lockstep-bad lockstep-bus-bad lockstep-extra lockstep-mend-bad

lockstep:
	$(LOCKSTEP_RUN) --work $(LOCKSTEP)/main --bench main

# The review, collision and coverage benches, each a build of its own.
lockstep-extra:
	failed=""; \
	for bench in case access cover; do \
	  $(LOCKSTEP_RUN) --work $(LOCKSTEP)/$$bench --bench $$bench | tail -1 || failed="$$failed $$bench"; \
	done; \
	test -z "$$failed" || { echo "LOCKSTEP FAIL extra benches:$$failed"; exit 1; }

# The new copy's partition takes tap 0 of the I taps one cycle late on its way from the unpacker to the
# Farrow filter, so only the lockstep's own difference line may stop the run.
lockstep-bad:
	mkdir -p $(LOCKSTEP)
	status=0; $(LOCKSTEP_RUN) --work $(LOCKSTEP)/bad --bench main --tests +test=workload --spoil tap \
	  > $(LOCKSTEP)/bad.log 2>&1 || status=$$?; tail -4 $(LOCKSTEP)/bad.log; test $$status -eq 1
	grep -q '^    LOCKSTEP FAIL u_port[0-3]\.ul_i at ' $(LOCKSTEP)/bad/summary.txt
	grep -q '^LOCKSTEP FAIL deq_top_tb: 1 of 1 runs' $(LOCKSTEP)/bad/summary.txt

# The new copy's top flips bus_out_data bit 0 while bus_out_valid is high, which no partition pin shows.
lockstep-bus-bad:
	mkdir -p $(LOCKSTEP)
	status=0; $(LOCKSTEP_RUN) --work $(LOCKSTEP)/bus_bad --bench main --tests +test=bus --spoil bus \
	  > $(LOCKSTEP)/bus_bad.log 2>&1 || status=$$?; tail -4 $(LOCKSTEP)/bus_bad.log; test $$status -eq 1
	grep -q '^    LOCKSTEP FAIL bus_out_data at ' $(LOCKSTEP)/bus_bad/summary.txt

# A mend whose context no longer matches release 1.1's file must stop the generator: here the first
# context line of the patch's first hunk is changed.
lockstep-mend-bad:
	mkdir -p $(LOCKSTEP)/mend_bad
	awk '/^@@/ { hunk = 1 } hunk && !changed && /^ / { print " changed"; changed = 1; next } { print }' \
	  ref/rel11_fixes.patch > $(LOCKSTEP)/mend_bad/rel11_fixes.patch
	! cmp -s ref/rel11_fixes.patch $(LOCKSTEP)/mend_bad/rel11_fixes.patch
	status=0; $(PYTHON) flow/check/lockstep/generate.py --out $(LOCKSTEP)/mend_bad/rtl \
	  --fixes $(LOCKSTEP)/mend_bad/rel11_fixes.patch > $(LOCKSTEP)/mend_bad/generate.log 2>&1 || status=$$?; \
	  cat $(LOCKSTEP)/mend_bad/generate.log; test $$status -eq 1
	grep -q '^LOCKSTEP FAIL generate: .*rel11_fixes.patch:[0-9]*: hunk does not match' $(LOCKSTEP)/mend_bad/generate.log
