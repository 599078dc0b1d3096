# SPARE CELLS: LIST, CHECK AND PICTURE
# make views writes each level's spare list beside its views (flow/spare/spare_list.tcl).
# spare-check holds each final database to the plan's section Spare cells (flow/check/spares.tcl):
# complete groups, inputs on their own group's ties or, for the flop, on clk_core, scan_en and the
# chain, outputs open except the flop's Q into the chain, every logic cell within the radius of
# a complete group, and spares at SPARE_AREA_MIN to SPARE_AREA_MAX percent of the cell area.
SPARE_AREA_MIN ?= 1.5
SPARE_AREA_MAX ?= 2.5
SPARE_CHECK_LEVELS ?= deq_port deq_top
SPARE_PORT_ODB ?= $(PORT_FINAL_ODB)
SPARE_TOP_ODB ?= $(TOP_FINAL_ODB)
SPARE_BAD_SPARE ?= spare_g010_nand2_0
SPARE_BAD_FLOP ?= spare_g004_sdfrbpq_0
SPARE_PORT_RADIUS := $(shell sed -n "s/^export SPARE_RADIUS = //p" flow/deq_port/config.mk)
SPARE_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Arguments: database, list.
spare_list = SPARE_LIST_ODB=$(1) SPARE_LIST_CSV=$(2) SPARE_PREFIX=spare_g \
	openroad -no_init -no_splash -exit -threads 1 $(CURDIR)/flow/spare/spare_list.tcl

.PHONY: spare-check spare-check-bad picture-spares-port

spare-check:
	mkdir -p $(CHECKS)/spares
	failed=""; \
	for level in $(SPARE_CHECK_LEVELS); do \
	  case $$level in \
	    deq_port) odb=$(SPARE_PORT_ODB); config=flow/deq_port/config.mk;; \
	    deq_top) odb=$(SPARE_TOP_ODB); config=flow/deq_top/config.mk;; \
	    *) echo "FAIL $$level: no such level"; failed="$$failed $$level"; continue;; \
	  esac; \
	  SPARE_CHECK_LEVEL=$$level SPARE_CHECK_ODB=$$odb SPARE_CHECK_CONFIG=$$config SPARE_SCAN_ENABLE=scan_en \
	    SPARE_AREA_MIN=$(SPARE_AREA_MIN) SPARE_AREA_MAX=$(SPARE_AREA_MAX) \
	    $(SPARE_OPENROAD) flow/check/spares.tcl > $(CHECKS)/spares/$$level.log 2>&1 || failed="$$failed $$level"; \
	  grep -E '^(FAIL|spares:|SPARE CHECK|\[ERROR)' $(CHECKS)/spares/$$level.log \
	    || { echo "FAIL $$level: the check printed no result"; failed="$$failed $$level"; }; \
	done; \
	test -z "$$failed" || { echo "SPARE CHECK FAIL:$$failed"; exit 1; }; \
	echo "SPARE CHECK PASS: $(SPARE_CHECK_LEVELS)"

# Bad inputs: the partition with one spare's input moved to the nearest logic net, and the
# partition without the group that alone reaches the most cells, and the partition with a logic
# buffer hung on a spare flop's chain net, so that the chain reaches logic through a repeater.
# Each must be refused for its own reason.
spare-check-bad:
	mkdir -p $(CHECKS)/spares_bad
	SPOIL_IN=$(SPARE_PORT_ODB) SPOIL_OUT=$(CHECKS)/spares_bad/logic.odb SPOIL_MODE=logic SPOIL_SPARE=$(SPARE_BAD_SPARE) \
	  SPOIL_PREFIX=spare_g $(SPARE_OPENROAD) flow/check/spare_spoil.tcl | grep '^spoiled'
	SPOIL_IN=$(SPARE_PORT_ODB) SPOIL_OUT=$(CHECKS)/spares_bad/group.odb SPOIL_MODE=group SPOIL_RADIUS=$(SPARE_PORT_RADIUS) \
	  SPOIL_PREFIX=spare_g $(SPARE_OPENROAD) flow/check/spare_spoil.tcl | grep '^spoiled'
	status=0; $(MAKE) --no-print-directory spare-check CHECKS=$(CHECKS)/spares_bad/logic SPARE_CHECK_LEVELS=deq_port \
	  SPARE_PORT_ODB=$(CHECKS)/spares_bad/logic.odb > $(CHECKS)/spares_bad/logic.log 2>&1 || status=$$?; \
	  cat $(CHECKS)/spares_bad/logic.log; test $$status -ne 0
	grep -q '^FAIL inputs: $(SPARE_BAD_SPARE)/A is on .*, not on a tielo of' $(CHECKS)/spares_bad/logic.log
	status=0; $(MAKE) --no-print-directory spare-check CHECKS=$(CHECKS)/spares_bad/group SPARE_CHECK_LEVELS=deq_port \
	  SPARE_PORT_ODB=$(CHECKS)/spares_bad/group.odb > $(CHECKS)/spares_bad/group.log 2>&1 || status=$$?; \
	  cat $(CHECKS)/spares_bad/group.log; test $$status -ne 0
	grep -q '^FAIL cover: ' $(CHECKS)/spares_bad/group.log
	grep -q '^FAIL groups/numbering: ' $(CHECKS)/spares_bad/group.log
	SPOIL_IN=$(SPARE_PORT_ODB) SPOIL_OUT=$(CHECKS)/spares_bad/chain.odb SPOIL_MODE=chain SPOIL_SPARE=$(SPARE_BAD_FLOP) \
	  SPOIL_PREFIX=spare_g $(SPARE_OPENROAD) flow/check/spare_spoil.tcl | grep '^spoiled'
	status=0; $(MAKE) --no-print-directory spare-check CHECKS=$(CHECKS)/spares_bad/chain SPARE_CHECK_LEVELS=deq_port \
	  SPARE_PORT_ODB=$(CHECKS)/spares_bad/chain.odb > $(CHECKS)/spares_bad/chain.log 2>&1 || status=$$?; \
	  cat $(CHECKS)/spares_bad/chain.log; test $$status -ne 0
	grep -q '^FAIL outputs: $(SPARE_BAD_FLOP)/Q drives .*, not a scan input' $(CHECKS)/spares_bad/chain.log
	echo "SPARE CHECK BAD INPUTS REFUSED: a spare input on a logic net, a group removed, a chain net into logic through a repeater"

FINAL_CHECKS += spare-check
BAD_CHECKS += spare-check-bad

# runs/deq_port_spares.png: the final partition with its spare cells in red and each group's
# reach drawn as a circle around its centre, from the spare list.
picture-spares-port:
	$(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/deq_port/write_def.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=$(PORT_FINAL_ODB) PICTURE_DEF=$(PORT_WORK)/spares.def
	$(PICTURE) $(PORT_WORK)/spares.def runs/deq_port_spares.png --width 900 \
	  --spares $(PORT_VIEWS)/deq_port_spares.csv --spare-radius $(SPARE_PORT_RADIUS) \
	  $$(sed 's/^/--lef /' $(PORT_WORK)/spares.def.lefs)

# The plan's sizing case read on the final top: the nearest groups to the sync-loss compare and to
# CTRL, and whether each carries its part of the change alone. A report, not a check.
SIZING_SITES ?= compare u_hub_ref*silence* inv:2,xor2:1 ctrl_bit_9 u_reg_port*manual* sdfrbpq:1,mux2:1,and2:1,or2:1
.PHONY: spare-sizing-case
spare-sizing-case:
	SIZING_ODB=$(SPARE_TOP_ODB) SPARE_PREFIX=spare_g SIZING_SITES="$(SIZING_SITES)" \
	  $(SPARE_OPENROAD) flow/spare/sizing_case.tcl | grep -v '^\[INFO ODB'

# METAL-ONLY TRIAL
# The final partition with one spare buffer spliced into a wire near it in metal only (variant
# metal_trial), then sign-off of the variant against the final database with its base layers
# frozen. Not part of make signoff.
METAL_TRIAL_VARIANT ?= metal_trial
METAL_TRIAL_SPARE ?= spare_g020_buf_0
METAL_TRIAL_RESULTS = $(PORT_WORK)/results/ihp-sg13g2/deq_port/$(METAL_TRIAL_VARIANT)
METAL_TRIAL_SIGNOFF ?= $(CURDIR)/build/signoff/deq_port
METAL_TRIAL_CHECKS ?= lock,design,frozen,equiv,structure,placement,routing,antenna,drc,lvs,slack,electrical

.PHONY: metal-trial-port metal-trial-signoff
metal-trial-port:
	test -f $(PORT_FINAL)/6_final.odb
	test -f $(METAL_TRIAL_SIGNOFF)/timing/func/slow_1p08V_125C/effective.sdc
	$(PORT_FLOW) FLOW_VARIANT=$(METAL_TRIAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/spare/metal_trial.tcl \
	  RUN_LOG_NAME_STEM=metal_trial CORNERS=slow TRIAL_ODB=$(PORT_FINAL)/6_final.odb \
	  TRIAL_SDC=$(METAL_TRIAL_SIGNOFF)/timing/func/slow_1p08V_125C/effective.sdc TRIAL_SDC_OUT=$(PORT_FINAL)/6_final.sdc \
	  TRIAL_SPARE=$(METAL_TRIAL_SPARE) TRIAL_RADIUS=40 TRIAL_SETUP=2.0 TRIAL_HOLD=0.3
	$(PORT_FLOW) FLOW_VARIANT=$(METAL_TRIAL_VARIANT) do-6_report do-gds

metal-trial-signoff:
	signoff run signoff/deq_port_metal.toml -j $(THREADS) --only $(METAL_TRIAL_CHECKS) \
	  -D odb=$(METAL_TRIAL_RESULTS)/6_final.odb -D gds=$(METAL_TRIAL_RESULTS)/6_final.gds \
	  -D start=$(PORT_FINAL)/6_final.odb --out build/signoff/deq_port_metal
