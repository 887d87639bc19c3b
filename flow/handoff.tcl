read_db $::env(RESULTS)/5_route.odb
source flow/libraries.tcl
read_spef $::env(SPEF)

# the mode's constraints as the routed layout reads them at the slow corner; each port budget is written as a
# number against the clock pin of the register nearest the mean clock arrival there, so the file sources nothing,
# and with one corner loaded it names no corner's library
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(CONSTRAINTS)

# the netlist for LVS, with supply pins, fillers and diodes
if {[info exists ::env(SUPPLY_NETLIST)]} {
  write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
}
