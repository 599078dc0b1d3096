# HOP DELAY LOCKSTEP
# The present hop_delay and release 1.1's take the same inputs, directed phase detector windows
# first and then random ones from several seeds, and every output must agree in every cycle
# after reset. Each run must close a window on a sum that sets y of the divider's level-4
# column-17 full adder 0, and publish a chain delay after it.
HOP := build/hop
HOP_SEEDS ?= 4
HOP_CYCLES ?= 2000000
HOP_RUN = $(PYTHON) flow/check/hop/run.py --threads $(THREADS) --seeds $(HOP_SEEDS) --cycles $(HOP_CYCLES)

.PHONY: hop-test hop-test-bad

hop-test:
	$(HOP_RUN) --work $(HOP)/main

# The new copy's divider has that adder's y stuck at 0 in 'x ^ y' (mutant 31 of the deq_port
# sign-off run), so every run must stop on phase_delta one LSB high after the directed window
# that closes on a sum of -1, and on nothing else.
HOP_BAD_LINE := HOP FAIL phase_delta differs in cycle 1269, directed window 4 closed on sum -1: new 9381, release 1.1 9380

hop-test-bad:
	mkdir -p $(HOP)
	status=0; $(HOP_RUN) --work $(HOP)/bad --spoil half-sum > $(HOP)/bad.log 2>&1 || status=$$?; \
	  grep '^\(FAIL\|PASS\) seed\|^    HOP FAIL\|^HOP \(PASS\|FAIL\)' $(HOP)/bad.log; test $$status -eq 1
	runs=0; stopped=0; \
	  for log in $(HOP)/bad/run.seed*.log; do \
	    test -f "$$log" || continue; \
	    runs=$$((runs + 1)); \
	    test "$$(grep -m1 '^HOP FAIL' $$log)" = "$(HOP_BAD_LINE)" && stopped=$$((stopped + 1)); \
	  done; \
	  echo "hop-test-bad: $$stopped of $$runs runs stopped on the expected line"; \
	  test $$runs -eq $(HOP_SEEDS) && test $$stopped -eq $$runs
