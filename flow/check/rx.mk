# RX FRONTEND LOCKSTEP
# The present rx_frontend and release 1.1's take the same link words, first from directed scenes
# and then from random episodes of several seeds, and every output must agree in every cycle after
# reset. Each run must search without a comma after reset, after a lost lock and after a failed
# verify, lock on every byte lane, recover a missed marker and meet every hop count.
RX := build/rx
RX_SEEDS ?= 8
RX_CYCLES ?= 4000000
RX_RUN = $(PYTHON) flow/check/rx/run.py --threads $(THREADS) --seeds $(RX_SEEDS) --cycles $(RX_CYCLES)

.PHONY: rx-test rx-test-bad

rx-test:
	$(RX_RUN) --work $(RX)/main

# The new copy carries sign-off mutant 95 of deq_port, which moves the position while searching,
# so every run must stop on word_index in the first cycles after reset and on nothing else.
rx-test-bad:
	mkdir -p $(RX)
	status=0; $(RX_RUN) --work $(RX)/bad --spoil verify-stuck > $(RX)/bad.log 2>&1 || status=$$?; \
	  grep '^\(FAIL\|PASS\) seed\|^RX \(PASS\|FAIL\)' $(RX)/bad.log; test $$status -eq 1
	runs=$$(grep -c '^\(FAIL\|PASS\) seed' $(RX)/bad/summary.txt); \
	  verdicts=$$(grep -c '^    RX FAIL seed [0-9]*: outputs differ$$' $(RX)/bad/summary.txt); \
	  differ=$$(grep -c '^    RX FAIL [a-z_]* differs' $(RX)/bad/summary.txt); \
	  expected=$$(grep -c '^    RX FAIL word_index differs in cycle 6 (searching after reset): new 1, release 1.1 0$$' $(RX)/bad/summary.txt); \
	  echo "rx-test-bad: $$expected of $$runs runs stopped on the expected difference, $$differ differences in all"; \
	  test $$runs -gt 0 && test $$expected -eq $$runs && test $$differ -eq $$runs && test $$verdicts -eq $$runs

# MUTANT 95 AT THE PORT
# With the mutant, the unit and the write side after it must agree with release 1.1 in every
# output except word_index while word_locked is low, and word_index is read only by ebuf_write,
# which ignores it then. The strict form, word_index in every cycle, must fail on a real trace.
RX_PROOF_FILES = flow/check/sg13g2_slgcp_1.v $$(cat $(RX)/proof/rtl/files.txt) flow/check/rx/mutant_pair.sv

.PHONY: rx-mutant-proof

rx-mutant-proof:
	mkdir -p $(RX)/proof
	$(PYTHON) flow/check/rx/generate.py --spoil verify-stuck --out $(RX)/proof/rtl
	RX_PROOF_FILES="$(RX_PROOF_FILES)" RX_PROOF_DEFINES="" RX_PROOF_STEPS=4 \
	  yosys -q -l $(RX)/proof/port.log -c flow/check/rx/mutant_proof.tcl > /dev/null
	grep -q '^Induction step proven: SUCCESS!' $(RX)/proof/port.log
	status=0; RX_PROOF_FILES="$(RX_PROOF_FILES)" RX_PROOF_DEFINES="-D STRICT" RX_PROOF_STEPS=20 \
	  yosys -q -l $(RX)/proof/strict.log -c flow/check/rx/mutant_proof.tcl > /dev/null 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q 'model found for base case: FAIL' $(RX)/proof/strict.log
	@echo "rx-mutant-proof: port view proved by induction ($(RX)/proof/port.log), strict view fails in the base case ($(RX)/proof/strict.log)"
