package merge_pkg;

  // banks per slice, 2 to 4; the one place the sizing is set, so the top never overrides the hardened slice
  parameter int BANKS = 4;

endpackage
