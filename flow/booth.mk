# BOOTH MULTIPLIER PROOF
# Every booth_mul configuration in use is checked for every a and b against a * b and against the
# release 1.1 multiplier, one clock after its operands. Each entry is A_WIDTH:B_WIDTH:LOW:OUT_WIDTH
# and the range of b: the Farrow steps at orders 2, 3 and 4, then hop_delay's divider. Order 4 takes
# b from 0 to 4095 only, the phase range, because its full range is 2^35 and 2^36 cases.
BOOTH_CONFIGS ?= 17:13:12:19:all 19:13:12:19:all 18:13:12:20:all 20:13:12:20:all 19:13:12:22:positive \
	22:13:12:22:positive 22:13:12:23:positive 23:13:12:23:positive 17:14:0:31:all
BOOTH := build/booth

.PHONY: booth-proof booth-proof-bad booth-mutant-proof

$(BOOTH)/booth_proof: tests/booth_proof.cpp
	mkdir -p $(@D)
	g++ -O3 -std=c++17 -pthread -Wall -o $@ $<

# The release multiplier is release 1.1's file under another module name, after its sum is checked.
$(BOOTH)/booth_mul_release.sv: ref/rel11/rtl/booth_mul.sv ref/rel11/SHA256SUMS
	mkdir -p $(@D)
	cd ref/rel11 && grep ' rtl/booth_mul.sv$$' SHA256SUMS | sha256sum --check --quiet
	sed 's/^module booth_mul /module booth_mul_release /' $< > $@.tmp
	grep -q '^module booth_mul_release ' $@.tmp
	mv $@.tmp $@

# Proof of every configuration in BOOTH_CONFIGS, in folder $(1), of the multiplier in file $(2).
define booth_run
	status=0; \
	for config in $(BOOTH_CONFIGS); do \
	  IFS=: read -r a b low out range <<< "$$config"; \
	  dir=$(1)/$${a}_$${b}_$${low}_$${out}; mkdir -p $$dir; \
	  BOOTH_A=$$a BOOTH_B=$$b BOOTH_LOW=$$low BOOTH_OUT=$$out BOOTH_OUT_DIR=$$dir \
	    BOOTH_FILES="tests/booth_proof_top.sv $(2) $(BOOTH)/booth_mul_release.sv" \
	    yosys -q -l $$dir/yosys.log -c flow/check/booth_proof.tcl > /dev/null 2>&1 \
	    || { echo "BOOTH PROOF FAIL A=$$a B=$$b: yosys stopped, see $$dir/yosys.log"; status=1; continue; }; \
	  $(BOOTH)/booth_proof $$dir/proof.aag $$dir/proof.map $$a $$b $$low $$out $(THREADS) $$range || status=1; \
	done; \
	exit $$status
endef

booth-proof: $(BOOTH)/booth_proof $(BOOTH)/booth_mul_release.sv
	( $(call booth_run,$(BOOTH)/rtl,rtl/booth_mul.sv) ) | tee $(BOOTH)/proof.log
	! grep -q 'BOOTH PROOF FAIL' $(BOOTH)/proof.log
	test $$(grep -c '^BOOTH PROOF PASS' $(BOOTH)/proof.log) -eq $(words $(BOOTH_CONFIGS))

# A multiplier whose half adders carry x | y instead of x & y must be refused.
booth-proof-bad: $(BOOTH)/booth_proof $(BOOTH)/booth_mul_release.sv
	mkdir -p $(BOOTH)/bad
	sed 's/= x & y;/= x | y;/' rtl/booth_mul.sv > $(BOOTH)/bad/booth_mul.sv
	! cmp -s rtl/booth_mul.sv $(BOOTH)/bad/booth_mul.sv
	status=0; ( $(call booth_run,$(BOOTH)/bad,$(BOOTH)/bad/booth_mul.sv) ) > $(BOOTH)/bad/proof.log || status=$$?; \
	  cat $(BOOTH)/bad/proof.log; \
	  test $$status -eq 1 && grep -q '^BOOTH PROOF FAIL A=17 B=13 LOW=12 OUT=19: a=' $(BOOTH)/bad/proof.log

# CI proves the configurations of the present order and the divider, a few minutes; the own checks
# of make signoff prove every configuration.
BOOTH_CI_CONFIGS := 17:13:12:19:all 19:13:12:19:all 17:14:0:31:all

.PHONY: booth-proof-ci
booth-proof-ci:
	$(MAKE) --no-print-directory booth-proof BOOTH_CONFIGS="$(BOOTH_CI_CONFIGS)" BOOTH=build/booth_ci

# TOP MUTANT 8
# The top's sign-off draw leaves negate = triplet[2] alone, without the term that clears it for the
# digit 111. That digit then gives an inverted zero row plus its negate bit, which is zero again, so
# every product of the order-2 multipliers and the divider must stay a * b with the change in every
# group of every instance.
booth-mutant-proof: BOOTH_CONFIGS = $(BOOTH_CI_CONFIGS)
booth-mutant-proof: $(BOOTH)/booth_proof $(BOOTH)/booth_mul_release.sv
	mkdir -p $(BOOTH)/mutant8
	sed 's/assign negate\[group\] = triplet\[2\] & ~(triplet\[1\] & triplet\[0\]);/assign negate[group] = triplet[2] \& ~(1'"'"'b0);/' \
	  rtl/booth_mul.sv > $(BOOTH)/mutant8/booth_mul.sv
	test $$(diff rtl/booth_mul.sv $(BOOTH)/mutant8/booth_mul.sv | grep -c '^> *assign negate\[group\] = triplet\[2\] & ~(1'"'"'b0);$$') -eq 1
	( $(call booth_run,$(BOOTH)/mutant8,$(BOOTH)/mutant8/booth_mul.sv) ) | tee $(BOOTH)/mutant8/proof.log
	! grep -q 'BOOTH PROOF FAIL' $(BOOTH)/mutant8/proof.log
	test $$(grep -c '^BOOTH PROOF PASS' $(BOOTH)/mutant8/proof.log) -eq $(words $(BOOTH_CI_CONFIGS))
