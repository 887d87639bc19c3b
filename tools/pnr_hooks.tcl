# laypnr's own options on the OpenROAD commands of flow/; a plain OpenROAD run goes without them
proc router_options {command} {
  switch $command {
    clock_tree_synthesis {
      # a limit of 0 builds no skew on purpose and keeps the tree through the repairs, which otherwise move the
      # registers' clocks, and with them the mean arrival that the port budgets count from
      return {-max_skew 0}
    }
    global_placement {
      # room for wires in the placement of the top's north strip; at the outline of 3.9:1 without it, the global
      # route over the strip held gcell edges without a free track, and with it none
      return {}
    }
  }
  return {}
}
