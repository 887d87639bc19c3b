source constraints/merge_slice.sdc

# far below the slice's tree, so the check must fail on it
set_max_transition -clock_path 0.1 [get_clocks clk]
