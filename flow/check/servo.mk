# SERVO LOCKSTEP
# The present pi_servo and release 1.1's take the same inputs, a directed part and then random
# stimulus from several seeds, and every output must agree in every cycle after reset. The directed
# part lets ready fall and rise again with the servo state left over, and fall in the cycle that
# takes an integrator update into the offset.
SERVO := build/servo
SERVO_SEEDS ?= 8
SERVO_CYCLES ?= 1000000
SERVO_RUN = $(PYTHON) flow/check/servo/run.py --threads $(THREADS) --cycles $(SERVO_CYCLES)

.PHONY: servo-test servo-test-bad

servo-test:
	$(SERVO_RUN) --seeds $(SERVO_SEEDS) --work $(SERVO)/main

# The two control mutants that survived the release draw, each in its own build: restart stuck
# at 0 (mutant 90) and the offset update condition stuck at 1 (mutant 99). Each run must stop on
# exactly its own first difference, in the directed part.
SERVO_BAD_restart := SERVO FAIL offset_n differs after edge 1479 (relock): new a, release 1.1 0
SERVO_BAD_offset-update := SERVO FAIL offset_n differs after edge 2942 (ready falls after an update): new b, release 1.1 a

define servo_bad
	status=0; $(SERVO_RUN) --seeds 1 --work $(SERVO)/bad_$(1) --mutant $(1) > $(SERVO)/bad_$(1).log 2>&1 || status=$$?; \
	  first=$$(grep -m1 '^SERVO FAIL [a-z_]* differs' $(SERVO)/bad_$(1)/run.seed1.log 2>/dev/null); \
	  echo "servo-test-bad, mutant $(1), exit $$status: $${first:-no difference}"; \
	  test $$status -eq 1 && test "$$first" = "$(SERVO_BAD_$(1))"
endef

servo-test-bad:
	mkdir -p $(SERVO)
	$(call servo_bad,restart)
	$(call servo_bad,offset-update)
	@echo "servo-test-bad: both mutants refused"
