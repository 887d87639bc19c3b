foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Sign-off's slow and fast parasitics are its nominal extraction with every capacitance 12% higher and lower, and
# the resistance unchanged. The cut resistances are those of the technology LEF, as there. The typical corner, which
# only the hand-off views read, is the nominal extraction.
set capacitance {slow 1.12 typ 1.0 fast 0.88}
set factor [dict get $capacitance $::env(CORNER)]
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $::env(SPEF)
