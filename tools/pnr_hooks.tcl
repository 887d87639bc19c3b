# laypnr's own options on the OpenROAD commands of flow/; a plain OpenROAD run goes without them
proc router_options {command} {
  switch $command {
    clock_tree_synthesis {
      # a limit of 0 builds no skew on purpose and keeps the tree through the repairs, which otherwise move the
      # registers' clocks, and with them the mean arrival that the port budgets count from
      return {-max_skew 0}
    }
    global_placement {
      # room for wires swells the crowded north strip of the top, whose paths then read 0.3 to 0.6 ns slower at
      # global route, with as many crowded gcells
      return {-skip_routability}
    }
  }
  return {}
}
