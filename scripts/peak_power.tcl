set workload $::env(WORKLOAD)
set reports $::env(REPORTS)
file mkdir $reports

# typical corner, as the power check of sign-off
set corners typ
source flow/libraries.tcl

# both levels as routed
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier merge_top
set slices [get_cells u_slice?]
if {[llength $slices] != 4} {
  error "expected four slice instances, found [llength $slices]"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The dump goes on after $dumpoff, so the window is read in the dump's own time steps.
set dump [open $::env(VCD)]
while {[gets $dump line] >= 0 && ![regexp {\$timescale\s+(\d+)\s*(\w+)} $line -> step unit]} {}
close $dump
if {![info exists unit]} {
  error "no timescale in $::env(VCD)"
}
set per_ns [expr {[dict get {fs 1e6 ps 1e3 ns 1.0 us 1e-3} $unit] / $step}]
set from [expr {round($::env(FROM_NS) * $per_ns)}]
set to [expr {round($::env(TO_NS) * $per_ns)}]
read_vcd -scope merge_tb/dut -begin_time $from -end_time $to $::env(VCD)
report_activity_annotation > $reports/$workload.annotation.rpt

# at least 95% of the pins need their activity from the dump, as sign-off asks
set pins 0
set unannotated 0
set annotation [open $reports/$workload.annotation.rpt]
foreach line [split [read $annotation] "\n"] {
  if {[regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "unannotated"} {
      incr unannotated $count
    }
  }
}
close $annotation
set annotated [expr {$pins ? double($pins - $unannotated) / $pins : 0.0}]
if {$annotated < 0.95} {
  puts [format "FAIL activity of %.1f%% of %d pins from %s" [expr {100 * $annotated}] $pins $::env(VCD)]
  exit 1
}
report_power -digits 4 > $reports/$workload.power.rpt
report_power -digits 4 -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] > $reports/$workload.macros.rpt
report_power -digits 4 -highest_power_instances 30 > $reports/$workload.highest.rpt

set power [open $reports/$workload.power.rpt]
set text [read $power]
close $power
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "no total in the power report"
}
set summary [open $reports/$workload.summary.txt w]
puts $summary [format "workload %s" $workload]
puts $summary [format "window_ns %d %d" $::env(FROM_NS) $::env(TO_NS)]
puts $summary [format "annotated_pct %.1f" [expr {100 * $annotated}]]
puts $summary [format "power_mw %.2f" [expr {$total * 1e3}]]
puts $summary [format "internal_mw %.2f" [expr {$internal * 1e3}]]
puts $summary [format "switching_mw %.2f" [expr {$switching * 1e3}]]
puts $summary [format "leakage_mw %.3f" [expr {$leakage * 1e3}]]
foreach group {Sequential Combinational Clock Macro} {
  if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> group_total]} {
    puts $summary [format "%s_mw %.2f" [string tolower $group] [expr {$group_total * 1e3}]]
  }
}
close $summary
puts [read [open $reports/$workload.summary.txt]]

# each cell's power, for the grid analysis
if {[info exists ::env(INSTANCE_POWER)]} {
  set scene [sta::cmd_scene]
  set total 0.0
  set file [open $::env(INSTANCE_POWER) w]
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    set watts [lindex [sta::instance_power $cell $scene] 3]
    set total [expr {$total + $watts}]
    puts $file "[get_full_name $cell] [get_property $cell ref_name] $watts"
  }
  close $file
  puts [format "instance power of %s: %.2f mW in all cells" $workload [expr {$total * 1e3}]]
}
