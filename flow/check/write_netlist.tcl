# Writes the netlist of a final database for flat timing, with every antenna diode kept: the flow's
# own 6_final.v leaves out the physical-only cells, diodes among them, so the SPEF nodes of the
# 1,650 diodes of the fifth pass's top found no pin, and 189 nets were read with partial
# parasitics (runs/signoff_pass6.rst). Fill, tap and decap cells carry no signal and stay out.
# NETLIST_DIODES = 0 leaves the diodes out too, as the bad input of the flat timing check.
read_db $::env(NETLIST_ODB)
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if { [regexp {^sg13g2_(fill|decap)_} [$master getName]] || $type in {CORE_WELLTAP CORE_SPACER ENDCAP}
         || (!$::env(NETLIST_DIODES) && $type == "CORE_ANTENNACELL") } {
      lappend removed [$master getName]
    }
  }
}
if { [llength $removed] == 0 } {
  utl::error FLW 960 "no fill master found in $::env(NETLIST_ODB)"
}
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
