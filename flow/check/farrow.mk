# FARROW LOCKSTEP
# The present farrow and release 1.1's take the same inputs at interpolation orders 2, 3 and 4, and
# every output must agree in every cycle after reset. Only the order in a copy of the package changes.
FARROW_LOCKSTEP := build/farrow_lockstep
FARROW_LOCKSTEP_CYCLES ?= 2000000

.PHONY: farrow-lockstep farrow-lockstep-bad

# Release 1.1's farrow and multiplier under other module names, after their sums are checked.
$(FARROW_LOCKSTEP)/farrow_release.sv: ref/rel11/rtl/farrow.sv ref/rel11/rtl/booth_mul.sv ref/rel11/SHA256SUMS
	mkdir -p $(@D)
	cd ref/rel11 && grep ' rtl/\(farrow\|booth_mul\).sv$$' SHA256SUMS | sha256sum --check --quiet
	{ sed 's/^module booth_mul /module booth_mul_release /' ref/rel11/rtl/booth_mul.sv; \
	  sed 's/^module farrow$$/module farrow_release/; s/^\( *\)booth_mul #(/\1booth_mul_release #(/' ref/rel11/rtl/farrow.sv; } > $@.tmp
	test $$(grep -c '^module \(booth_mul\|farrow\)_release\b' $@.tmp) -eq 2
	grep -q 'booth_mul_release #(' $@.tmp
	mv $@.tmp $@

# Lockstep runs of the farrow in file $(2), in folder $(1).
define farrow_lockstep_run
	status=0; \
	for order in 2 3 4; do \
	  dir=$(1)/order$$order; mkdir -p $$dir; \
	  sed "s/parameter int INTERP_ORDER = [0-9];/parameter int INTERP_ORDER = $$order;/" rtl/deq_pkg.sv > $$dir/deq_pkg.sv; \
	  grep -q "INTERP_ORDER = $$order;" $$dir/deq_pkg.sv; \
	  verilator --binary -j $(THREADS) -Wno-fatal --top-module farrow_lockstep_tb -Mdir $$dir/obj $$dir/deq_pkg.sv \
	    rtl/booth_mul.sv $(2) $(FARROW_LOCKSTEP)/farrow_release.sv tests/farrow_lockstep_tb.sv > $$dir/build.log 2>&1 \
	    || { echo "FARROW LOCKSTEP FAIL order $$order: the build stopped, see $$dir/build.log"; status=1; continue; }; \
	  $$dir/obj/Vfarrow_lockstep_tb +cycles=$(FARROW_LOCKSTEP_CYCLES) +seed=$$order > $$dir/run.log 2>&1 || status=1; \
	  grep '^FARROW LOCKSTEP' $$dir/run.log | head -3; \
	  grep -q '^FARROW LOCKSTEP PASS' $$dir/run.log || status=1; \
	done; \
	exit $$status
endef

farrow-lockstep: $(FARROW_LOCKSTEP)/farrow_release.sv
	( $(call farrow_lockstep_run,$(FARROW_LOCKSTEP)/main,rtl/farrow.sv) )

# The new copy adds x0 one cycle early, which every order must show as a difference.
farrow-lockstep-bad: $(FARROW_LOCKSTEP)/farrow_release.sv
	mkdir -p $(FARROW_LOCKSTEP)/bad
	sed 's/assign x0 = x0_line\[X0_DELAY-1\];/assign x0 = x0_line[X0_DELAY-2];/' rtl/farrow.sv > $(FARROW_LOCKSTEP)/bad/farrow.sv
	! cmp -s rtl/farrow.sv $(FARROW_LOCKSTEP)/bad/farrow.sv
	status=0; ( $(call farrow_lockstep_run,$(FARROW_LOCKSTEP)/bad,$(FARROW_LOCKSTEP)/bad/farrow.sv) ) \
	  > $(FARROW_LOCKSTEP)/bad.log || status=$$?; cat $(FARROW_LOCKSTEP)/bad.log; test $$status -eq 1
	test $$(grep -c '^FARROW LOCKSTEP FAIL order [234] cycle' $(FARROW_LOCKSTEP)/bad.log) -ge 3
	! grep -q 'the build stopped' $(FARROW_LOCKSTEP)/bad.log
