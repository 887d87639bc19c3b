# the slice's timing model of one corner, with the die's area and the slice's leakage at that corner
source flow/slice/settings.tcl
read_db $::env(RESULTS)/5_route.odb
source flow/libraries.tcl
source flow/liberty_power.tcl
liberty_power $::env(LIB_SOURCE) $::env(LIB_TARGET)
