# SUPPLIES
# check_power_grid stops the run when a supply pin of any placed cell or macro is left off the grid.
check_power_grid -net VDD
check_power_grid -net VSS

# CONSTRAINTS
# The level's own SDC is read again on the placed netlist. Every object it names must exist,
# and every endpoint must be constrained.
utl::teeStringBegin
foreach sdc $::env(GATE_SDC) {
  read_sdc $sdc
}
check_setup -unconstrained_endpoints
set messages [utl::teeStringEnd]

set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $messages]
if { [llength $unmatched] > 0 } {
  utl::error FLW 921 "[llength $unmatched] constraints match nothing: [lindex $unmatched 0]"
}
if { [regexp {There are (\d+) unconstrained endpoints} $messages -> count] } {
  utl::error FLW 922 "$count unconstrained endpoints"
}

# SPARE CELLS
source $::env(SPARE_TCL)
