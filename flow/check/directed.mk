# DIRECTED RUNS
# The directed testbench runs a phase wrap at the low and at the high fill limit, each at
# interpolation orders 2 and 4, and a stray framer sync 16 and 17 edges before a real one at
# order 2. Each order is built from copies of deq_pkg and of the bench package in which only the
# order changes. Every run must print its own DIRECTED PASS line.
DIRECTED := build/directed
DIRECTED_RUN = $(PYTHON) flow/check/directed/run.py --threads $(THREADS)

.PHONY: directed-test directed-test-bad

directed-test:
	$(DIRECTED_RUN) --work $(DIRECTED)/main

# Release 1.1's RTL, as its checksums list it and without the lockstep check's mends, has both
# faults that the runs exist for: the unpacker takes a new phase without the step owed at a fill
# limit, and the hub counts the rest of an alignment twice when a sync comes while that rest is
# still withheld. Every run must stop on its own check, and neither on a build error nor on a
# time-out.
directed-test-bad:
	mkdir -p $(DIRECTED)
	status=0; $(DIRECTED_RUN) --work $(DIRECTED)/bad --reference ref/rel11 --expect fail > $(DIRECTED)/bad.log 2>&1 \
	  || status=$$?; cat $(DIRECTED)/bad.log; test $$status -eq 0
	grep -q '^DIRECTED REFUSED: 6 runs, each on its own check$$' $(DIRECTED)/bad/summary.txt
