# half of each layer's usable capacity: the north strip can't hold its wires
set reduction 0.5
