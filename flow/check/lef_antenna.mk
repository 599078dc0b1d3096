# ANTENNA FIGURES OF THE ABSTRACTS
# Each level's abstract must give every signal pin the partial metal and cut areas of its net's
# routing in the final DEF, by layer, the gate area behind an input and the diffusion that drains
# an output, and at the top the figures of the partition pins on the net as well. The check reads
# the DEF's geometry through klayout and matches a via to its net by the metal it lands on, so it
# shares no code with flow/views/lef_antenna.py. A figure may differ by 1% or 0.001 um2. OpenROAD
# then reads each abstract and writes it back, and every antenna figure must come back unchanged.
ANTENNA_VIEW_LEVELS ?= deq_port deq_top
ANTENNA_VIEW_PORT_LEF ?= $(PORT_VIEWS)/deq_port.lef
ANTENNA_VIEW_TOP_LEF ?= $(TOP_VIEWS)/deq_top.lef
ANTENNA_VIEW_PORT_DEF ?= $(PORT_BASE)/6_final.def
ANTENNA_VIEW_TOP_DEF ?= $(TOP_BASE)/6_final.def
ANTENNA_VIEW_BAD_PIN ?= cfg_addr[0]
ANTENNA_VIEW_CHECK = $(PYTHON_EXE) flow/check/lef_antenna_check.py --tech-lef $(VIEW_TECH_LEF) --cell-lef $(VIEW_CELL_LEF)

.PHONY: antenna-view-check antenna-view-check-bad

antenna-view-check:
	mkdir -p $(CHECKS)/antenna_view
	failed=""; \
	for level in $(ANTENNA_VIEW_LEVELS); do \
	  case $$level in \
	    deq_port) lef=$(ANTENNA_VIEW_PORT_LEF); def=$(ANTENNA_VIEW_PORT_DEF); extra="--cell-lef $(VIEW_SRAM_LEF)";; \
	    deq_top) lef=$(ANTENNA_VIEW_TOP_LEF); def=$(ANTENNA_VIEW_TOP_DEF); extra="--block-lef $(ANTENNA_VIEW_PORT_LEF)";; \
	    *) echo "FAIL $$level: no such level"; failed="$$failed $$level"; continue;; \
	  esac; \
	  $(ANTENNA_VIEW_CHECK) --level $$level --lef $$lef --def $$def $$extra > $(CHECKS)/antenna_view/$$level.log 2>&1 \
	    || failed="$$failed $$level"; \
	  grep -v '^Warning' $(CHECKS)/antenna_view/$$level.log; \
	  READBACK_LEVEL=$$level READBACK_LEF=$$lef READBACK_OUT=$(CHECKS)/antenna_view/$${level}_readback.lef \
	    READBACK_LIBRARY="$(VIEW_TECH_LEF) $(VIEW_CELL_LEF) $$(echo $$extra | sed 's/--[a-z-]* //')" \
	    openroad -python -no_init -no_splash -exit flow/check/lef_readback.py > $(CHECKS)/antenna_view/$${level}_readback.log 2>&1 \
	    || failed="$$failed $$level"; \
	  grep -v '^\[INFO' $(CHECKS)/antenna_view/$${level}_readback.log; \
	done; \
	test -z "$$failed" || { echo "ANTENNA VIEW CHECK FAIL:$$failed"; exit 1; }; \
	echo "ANTENNA VIEW CHECK PASS: $(ANTENNA_VIEW_LEVELS)"

# The bad input is the partition's abstract with the largest partial metal area of one pin halved.
antenna-view-check-bad:
	mkdir -p $(CHECKS)/antenna_view_bad
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	  pin = re.search(r'\n  PIN ' + re.escape(sys.argv[2]) + r'\n(.*?)\n  END ', text, re.S); \
	  line = max(re.finditer(r'ANTENNAPARTIALMETALAREA ([\d.]+)', text[pin.start(1):pin.end(1)]), key=lambda match: float(match.group(1))); \
	  start, end = pin.start(1) + line.start(1), pin.start(1) + line.end(1); \
	  open(sys.argv[3], 'w').write(text[:start] + f'{float(line.group(1)) / 2:.4f}' + text[end:])" \
	  $(ANTENNA_VIEW_PORT_LEF) '$(ANTENNA_VIEW_BAD_PIN)' $(CHECKS)/antenna_view_bad/deq_port.lef
	status=0; $(MAKE) --no-print-directory antenna-view-check CHECKS=$(CHECKS)/antenna_view_bad ANTENNA_VIEW_LEVELS=deq_port \
	  ANTENNA_VIEW_PORT_LEF=$(CHECKS)/antenna_view_bad/deq_port.lef > $(CHECKS)/antenna_view_bad/run.log 2>&1 || status=$$?; \
	  cat $(CHECKS)/antenna_view_bad/run.log; test $$status -ne 0
	grep -qF 'FAIL deq_port: pin $(ANTENNA_VIEW_BAD_PIN): partial metal area on' $(CHECKS)/antenna_view_bad/run.log
	grep -q '^ANTENNA VIEW CHECK FAIL' $(CHECKS)/antenna_view_bad/run.log

FINAL_CHECKS += antenna-view-check
BAD_CHECKS += antenna-view-check-bad
