set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $platform/lib/${sram}_[dict get $sram_corners $corner].lib

# the slice alone at its corner's parasitics, derates included
read_verilog $::env(SLICE_NETLIST)
link_design merge_slice
read_spef $::env(SLICE_SPEF)
set ::env(TIMING_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Early and late clock arrivals differ by a tenth of the nominal one, which a path that leaves the slice and comes
# back into it loses against flat timing.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 4
set text [sta::redirect_string_end]
set latest {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+([0-9.]+)\s+network latency (\S+)$} $line -> value pin] && ($latest eq "" || $value > [lindex $latest 0])} {
    set latest [list $value $pin]
  }
}
if {$latest eq ""} {
  error "no network latency in the clock report"
}
lassign $latest arrival pin
puts [format "%s slices clock common path %.4f ns (latest clock arrival %.4f ns at %s)" $corner \
  [expr {$arrival / 1.05 * 0.1}] $arrival $pin]
