# UNPACK LOCKSTEP
# The present iq_unpack and release 1.1's take the same inputs at interpolation orders 2, 3 and 4,
# from several seeds, and every output must agree in every cycle after reset. Each run must also
# fill the store to DEPTH - 1 and write every (base, offset) pair of the ring.
UNPACK := build/unpack
UNPACK_SEEDS ?= 4
UNPACK_CYCLES ?= 1000000
UNPACK_RUN = $(PYTHON) flow/check/unpack/run.py --threads $(THREADS) --seeds $(UNPACK_SEEDS) --cycles $(UNPACK_CYCLES)

.PHONY: unpack-test unpack-test-bad

unpack-test:
	$(UNPACK_RUN) --work $(UNPACK)/main

# The new copy's ring writes one set off where base + offset = 2 * SETS - 2, so every run must
# stop on a difference of outputs and on nothing else.
unpack-test-bad:
	mkdir -p $(UNPACK)
	status=0; $(UNPACK_RUN) --work $(UNPACK)/bad --spoil ring-top > $(UNPACK)/bad.log 2>&1 || status=$$?; \
	  grep '^\(FAIL\|PASS\) order\|^UNPACK \(PASS\|FAIL\)' $(UNPACK)/bad.log; test $$status -eq 1
	runs=$$(grep -c '^\(FAIL\|PASS\) order' $(UNPACK)/bad/summary.txt); \
	  differ=$$(grep -c '^    UNPACK FAIL order [234] seed [0-9]*: outputs differ' $(UNPACK)/bad/summary.txt); \
	  echo "unpack-test-bad: $$differ of $$runs runs stopped on a difference"; \
	  test $$runs -gt 0 && test $$differ -eq $$runs
	! grep -q 'reads above the store' $(UNPACK)/bad/summary.txt
