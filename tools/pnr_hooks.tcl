# laypnr's own options on the OpenROAD commands of flow/; a plain OpenROAD run goes without them
proc router_options {command} {
  switch $command {
    clock_tree_synthesis {
      # the tree builder spends skew on setup unless a bound is given
      return {-max_skew 0.1}
    }
    global_placement {
      # room for wires swells the crowded north strip of the top, which pushes its logic into the south strip
      return {-skip_routability}
    }
  }
  return {}
}
