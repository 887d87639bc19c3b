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

# the slice alone at its corner's parasitics, with the constraints that its views are written from
read_verilog $::env(SLICE_NETLIST)
link_design merge_slice
read_spef $::env(SLICE_SPEF)
set ::env(TIMING_MODE) both
set file [open $::env(SDC)]
set lines [lsearch -all -inline -not -glob [split [read $file] "\n"] {*set_driving_cell*}]
close $file
set sdc [file dirname $::env(FIGURES)]/derate_$corner.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc

# The view's tables are read at their first clock and data slew, which is zero, and at loads on their axes.
set_input_transition 0 [all_inputs]
set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input" *] [get_ports clk]]
set period [get_property [get_clocks clk] period]

proc output_arrivals {timing} {
  global figures
  foreach load $::env(OUTPUT_LOADS) {
    set_load $load [all_outputs]
    foreach port [get_ports -filter "direction == output" *] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {kind delay} {late max early min} {
          set ends [find_timing_paths -${edge}_to $port -path_delay $delay -unconstrained]
          if {[llength $ends] == 1} {
            dict set figures [list $kind $name $edge $load] $timing [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
          }
        }
      }
    }
  }
}

# Each check is the input's arrival less the clock's, and the setup or hold time, the worst over the input's
# paths to registers and macros. With the input at zero, no uncertainty and no output delays that is the period
# less the worst setup slack, or the worst hold slack negated.
proc input_checks {timing} {
  global figures data_inputs period
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {kind delay} {setup max hold min} {
        set slacks [lmap end [find_timing_paths -${edge}_from $port -path_delay $delay] {$end slack}]
        if {[llength $slacks]} {
          set slack [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]
          dict set figures [list $kind $name $edge -] $timing [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        }
      }
    }
  }
}

# derated as the constraints set them, then without derates; the outputs from the registers alone
set figures [dict create]
unset_input_delay $data_inputs
output_arrivals derated
set_clock_uncertainty 0 [get_clocks clk]
unset_output_delay [all_outputs]
set_input_delay 0 -clock clk $data_inputs
input_checks derated
unset_timing_derate
input_checks underated
unset_input_delay $data_inputs
output_arrivals underated

set file [open $::env(FIGURES) w]
puts $file "# clock_slew 0"
puts $file "# data_slew 0"
dict for {key timings} $figures {
  if {[dict size $timings] != 2} {
    error "[join $key] has no [expr {[dict exists $timings derated] ? "underated" : "derated"}] figure"
  }
  puts $file [format "%s %s %s %s %.5f %.5f" {*}$key [dict get $timings derated] [dict get $timings underated]]
}
close $file
puts "$corner: [dict size $figures] figures in $::env(FIGURES)"
