# INTEGRATION FIGURES
# The figures of the integration notes, read on each level's final database, its views and its
# sign-off run, into $(FIGURES). Timing is read on the copy of the database that sign-off extracted
# its parasitics from, in a session of each mode and corner, with the constraints applied as
# sign-off applies them. Nothing here judges a figure.
FIGURES ?= build/figures
FIGURE_THREADS ?= 2
FIGURE_PORT_SIGNOFF ?= build/signoff/deq_port
FIGURE_TOP_SIGNOFF ?= build/signoff/deq_top
FIGURE_PORT_VIEWS ?= $(PORT_VIEWS)
FIGURE_TOP_VIEWS ?= $(TOP_VIEWS)
FIGURE_OPENROAD = openroad -no_init -no_splash -exit -threads $(FIGURE_THREADS)
# Corner, role, then the cells' view and the SRAM's. The SRAM has no -40 C view, so its -55 C view stands in.
FIGURE_CORNERS ?= slow_1p08V_125C:slow:slow_1p08V_125C typ_1p20V_25C:typ:typ_1p20V_25C \
	fast_1p32V_m40C:fast:fast_1p32V_m55C
FIGURE_MODES ?= func shift

# Port groups for timing, and pin groups along the edges.
PORT_FIGURE_GROUPS = rx {rx_data[*] rx_k[*]} cfg cfg_* chn chn_* hub hub_* ul ul_* scan {scan_in[*] scan_out[*]}
PORT_PIN_GROUPS = uplink ul_* cfg cfg_* chn chn_* hub hub_* \
	core {clk_core rst_core_n scan_en scan_in[0] scan_out[0] test_mode} receive {rx_* clk_rx rst_rx_n scan_in[1] scan_out[1]}
TOP_FIGURE_GROUPS = $(foreach p,0 1 2 3,rx$(p) {rx$(p)_data[*] rx$(p)_k[*]}) $(foreach p,0 1 2 3,ul$(p) ul$(p)_*) \
	reg_ack reg_ack reg_addr {reg_addr[*]} reg_rdata {reg_rdata[*]} reg_req reg_req reg_wdata {reg_wdata[*]} reg_we reg_we \
	bus_in_data {bus_in_data[*]} bus_in_valid bus_in_valid bus_out_data {bus_out_data[*]} bus_out_valid bus_out_valid \
	tx_hf_sync tx_hf_sync scan {scan_in[*] scan_out[*]}
TOP_PIN_GROUPS = $(foreach p,0 1 2 3,rx$(p) {clk_rx$(p) rst_rx$(p)_n rx$(p)_*}) $(foreach p,0 1 2 3,ul$(p) ul$(p)_*) \
	reg reg_* bus_in bus_in_* core {clk_core rst_core_n} test {scan_en scan_in* scan_out* test_mode} bus_out bus_out_* \
	sync tx_hf_sync
TOP_FIGURE_FLOPS = u_hub_ref/repeat_align*

# Arguments: level, sign-off run, port groups, extra Liberty stem (CORNER replaced), reference SDC.
port_figures = for mode in $(FIGURE_MODES); do \
	  for corner in $(FIGURE_CORNERS); do \
	    IFS=: read -r name role sram <<< "$$corner"; \
	    extra="$(4)"; \
	    FIGURE_LIBS="$(KIT)/lib/sg13g2_stdcell_$$name.lib $(SRAM_DIR)/lib/$(SRAM)_$$sram.lib $${extra//CORNER/$$name}" \
	      FIGURE_ODB=$(2)/layout/final.odb FIGURE_SPEF=$(2)/parasitics/$$name.spef \
	      FIGURE_SDC="$$(if [ $$mode = func ]; then echo flow/sdc/func_case.sdc flow/sdc/$(1)_func.sdc; else echo flow/sdc/$(1)_shift.sdc; fi)" \
	      FIGURE_ROOT=$(CURDIR) FIGURE_CORNER=$$name FIGURE_ROLE=$$role FIGURE_MODE=$$mode FIGURE_GROUPS='$(3)' \
	      FIGURE_REFERENCE_SDC=$(5) FIGURE_OUT=$(FIGURES)/$(1)_$${mode}_$$name.txt \
	      $(FIGURE_OPENROAD) flow/report/port_figures.tcl > $(FIGURES)/$(1)_$${mode}_$$name.log 2>&1 \
	      || { tail -5 $(FIGURES)/$(1)_$${mode}_$$name.log; exit 1; }; \
	  done; \
	done

FIGURE_SCAN = $(PYTHON) flow/report/scan_chains.py --liberty $(SLOW_LIB) --macro-liberty $(SRAM_SLOW_LIB) \
	--lef $(KIT)/lef/sg13g2_stdcell.lef

.PHONY: figures figures-port figures-top
figures: figures-port figures-top

figures-port:
	mkdir -p $(FIGURES)
	FIGURE_ODB=$(PORT_FINAL_ODB) FIGURE_OUT=$(FIGURES)/deq_port_floorplan.txt FIGURE_STRAP_LAYER=TopMetal1 \
	  FIGURE_PIN_GROUPS='$(PORT_PIN_GROUPS)' $(FIGURE_OPENROAD) flow/report/floorplan_figures.tcl \
	  > $(FIGURES)/deq_port_floorplan.log 2>&1 || { tail -5 $(FIGURES)/deq_port_floorplan.log; exit 1; }
	$(call port_figures,deq_port,$(FIGURE_PORT_SIGNOFF),$(PORT_FIGURE_GROUPS),,$(PORT_BASE)/6_final.sdc)
	$(FIGURE_SCAN) --top deq_port --netlist $(FIGURE_PORT_VIEWS)/deq_port.v --work $(FIGURES)/scan_port \
	  > $(FIGURES)/deq_port_scan.txt
	$(PYTHON) flow/report/signoff_figures.py $(FIGURE_PORT_SIGNOFF)/report.json > $(FIGURES)/deq_port_signoff.txt
	$(PYTHON) flow/report/pin_capacitance.py $(FIGURE_PORT_VIEWS)/deq_port_slow_1p08V_125C.lib \
	  clk_core clk_rx 'rx_*' 'cfg_*' 'chn_*' 'hub_*' 'ul_*' 'scan_*' > $(FIGURES)/deq_port_pins.txt
	$(PYTHON) flow/cells/check_cells.py --kit $(KIT) $(FIGURE_PORT_VIEWS)/deq_port.v > $(FIGURES)/deq_port_cells.txt

figures-top:
	mkdir -p $(FIGURES)
	FIGURE_ODB=$(TOP_FINAL_ODB) FIGURE_OUT=$(FIGURES)/deq_top_floorplan.txt FIGURE_STRAP_LAYER=TopMetal2 \
	  FIGURE_PIN_GROUPS='$(TOP_PIN_GROUPS)' FIGURE_FLOPS='$(TOP_FIGURE_FLOPS)' $(FIGURE_OPENROAD) flow/report/floorplan_figures.tcl \
	  > $(FIGURES)/deq_top_floorplan.log 2>&1 || { tail -5 $(FIGURES)/deq_top_floorplan.log; exit 1; }
	$(call port_figures,deq_top,$(FIGURE_TOP_SIGNOFF),$(TOP_FIGURE_GROUPS),$(FIGURE_PORT_VIEWS)/deq_port_CORNER.lib,$(FIGURE_TOP_VIEWS)/deq_top.sdc)
	$(FIGURE_SCAN) --top deq_top --netlist $(FIGURE_PORT_VIEWS)/deq_port.v $(FIGURE_TOP_VIEWS)/deq_top.v \
	  --work $(FIGURES)/scan_top > $(FIGURES)/deq_top_scan.txt
	$(PYTHON) flow/report/signoff_figures.py $(FIGURE_TOP_SIGNOFF)/report.json > $(FIGURES)/deq_top_signoff.txt
	$(PYTHON) flow/report/pin_capacitance.py $(FIGURE_TOP_VIEWS)/deq_top_slow_1p08V_125C.lib \
	  'clk_core' 'clk_rx*' 'rx*_*' 'ul*_*' 'reg_*' 'bus_in_*' 'bus_out_*' 'scan_in*' 'scan_out*' 'tx_hf_sync' \
	  > $(FIGURES)/deq_top_pins.txt
	$(PYTHON) flow/cells/check_cells.py --kit $(KIT) $(FIGURE_TOP_VIEWS)/deq_top.v $(FIGURE_PORT_VIEWS)/deq_port.v \
	  > $(FIGURES)/deq_top_cells.txt
