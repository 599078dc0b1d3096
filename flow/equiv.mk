# UNIT EQUIVALENCE
# The area-recovered units keep release 1.1's registers, so each is proved equal to its release 1.1
# RTL (ref/rel11, checked against its sums) by Yosys (equiv_simple, then equiv_induct). A proof that
# leaves one unproven $equiv fails.
EQUIV := build/equiv
EQUIV_UNITS := hop_delay chain_compare
EQUIV_COMMON := rtl/deq_pkg.sv rtl/booth_mul.sv rtl/deq_sync.sv
EQUIV_MODEL := flow/equiv/clock_gate_model.sv
EQUIV_PROOF = EQUIV_UNIT=$(1) EQUIV_GOLD="$(addprefix ref/rel11/,$(EQUIV_COMMON) rtl/$(1).sv) $(EQUIV_MODEL)" \
  EQUIV_GATE="$(2)" EQUIV_REPORT=$(3) yosys -c flow/equiv/unit_equiv.tcl

.PHONY: unit-equiv unit-equiv-bad

unit-equiv: $(EQUIV_UNITS:%=$(EQUIV)/%.rpt)

$(EQUIV)/rel11.stamp: ref/rel11/SHA256SUMS
	mkdir -p $(EQUIV)
	cd ref/rel11 && sha256sum --quiet -c SHA256SUMS
	touch $@

$(EQUIV)/%.rpt: rtl/%.sv $(EQUIV_COMMON) $(EQUIV_MODEL) flow/equiv/unit_equiv.tcl $(EQUIV)/rel11.stamp
	$(call EQUIV_PROOF,$*,$(EQUIV_COMMON) rtl/$*.sv $(EQUIV_MODEL),$@.part) > $(EQUIV)/$*.log 2>&1 \
	  || { grep -E 'unproven|ERROR' $(EQUIV)/$*.log | head -20; exit 1; }
	mv $@.part $@
	grep -E 'Of those cells' $@

# A copy of each unit with one constant changed (the slew step, the reciprocal) must fail its proof.
unit-equiv-bad: $(EQUIV)/rel11.stamp
	mkdir -p $(EQUIV)/bad
	sed 's/SLEW = TIME_W.(4)/SLEW = TIME_W'"'"'(5)/' rtl/chain_compare.sv > $(EQUIV)/bad/chain_compare.sv
	sed 's/RECIPROCAL   = 14.d4881/RECIPROCAL   = 14'"'"'d4880/' rtl/hop_delay.sv > $(EQUIV)/bad/hop_delay.sv
	for unit in $(EQUIV_UNITS); do \
	  ! cmp -s rtl/$$unit.sv $(EQUIV)/bad/$$unit.sv || { echo "$$unit: the bad copy is not changed"; exit 1; }; \
	  status=0; $(call EQUIV_PROOF,$$unit,$(EQUIV_COMMON) $(EQUIV)/bad/$$unit.sv $(EQUIV_MODEL),$(EQUIV)/bad/$$unit.rpt) \
	    > $(EQUIV)/bad/$$unit.log 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "$$unit: the bad copy was proved equal"; exit 1; }; \
	  grep -E '^ERROR: Found [0-9]+ unproven' $(EQUIV)/bad/$$unit.log || { echo "$$unit: no unproven line"; exit 1; }; \
	done
