set mode $::env(TIMING_MODE)
set reports $::env(REPORTS)
file mkdir $reports

# cells and macros of one corner, named by CORNER
source flow/libraries.tcl

# both levels as routed, with the slice netlist in place of its timing view
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier merge_top

# the link names each further copy of the slice after its instance
set slices [get_cells -filter "is_hierarchical == true && ref_name =~ merge_slice*" *]
if {[llength $slices] != 4} {
  error "expected four slice instances, found [llength $slices]"
}

# parasitics of each level at this corner
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Every net with a load must carry parasitics. The extraction skips nets without wires, which are only the unread
# header inputs, so a driver left out is counted where its net reaches any other pin or port.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set file [open $reports/annotation.rpt]
set lines [split [read $file] "\n"]
close $file
set unannotated 0
set counts {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
    set listed($kind) 0
  } elseif {[regexp {^ (\S+)$} $line -> name] && [info exists kind]} {
    incr listed($kind)
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "annotation report names $name, which is no pin or port"
    }
    set net [get_nets -of_objects $driver]
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$kind eq "partially unannotated" || $others > 0} {
      puts "unannotated $kind driver $name"
      incr unannotated
    }
  } elseif {$line ne ""} {
    error "unexpected line in the annotation report: $line"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind] || $listed($kind) != [dict get $counts $kind]} {
    error "annotation report gives no complete list of $kind drivers"
  }
}

# path sets: flip-flops and macros, clock gates as ends, the lockup latches on the slices' scan ports
set edge_pins [get_pins -of_objects $slices]
set flops [all_registers -edge_triggered]
set flop_ends [concat $flops [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"]]
set latches [all_registers -level_sensitive]
set lockups {}
set file [open $reports/lockup_latches.txt w]
foreach {side path_side direction} {-to endpoint leaving -from startpoint entering} {
  set found {}
  foreach path [find_timing_paths -path_delay min_max $side $latches -through $edge_pins -group_path_count 1000 \
      -endpoint_path_count 1] {
    set latch [[get_property $path $path_side] instance]
    dict set found [get_full_name $latch] $latch
  }
  foreach name [lsort -dictionary [dict keys $found]] {
    puts $file "$direction $name"
  }
  set lockups [dict merge $lockups $found]
}
close $file
set lockups [dict values $lockups]
if {![llength $lockups]} {
  error "no lockup latch on the slices' ports"
}

# the latches' data pins, where they borrow
set lockup_data {}
foreach path [find_timing_paths -path_delay max -to $lockups -group_path_count 1000 -endpoint_path_count 1] {
  if {[$path is_latch_check]} {
    lappend lockup_data [$path pin]
  }
}

# reports
set format {-format full_clock_expanded -digits 3}
report_checks -path_delay max -from $flops -to $flop_ends -through $edge_pins -group_path_count 20 -sort_by_slack {*}$format \
  > $reports/boundary_setup.rpt
report_checks -path_delay min -from $flops -to $flop_ends -through $edge_pins -group_path_count 20 -sort_by_slack {*}$format \
  > $reports/boundary_hold.rpt
if {[llength $lockup_data]} {
  report_checks -path_delay max -to $lockup_data -group_path_count [llength $lockup_data] -endpoint_path_count 1 \
    {*}$format > $reports/lockup_setup.rpt
} else {
  set file [open $reports/lockup_setup.rpt w]
  puts $file "No paths found."
  close $file
}
report_checks -path_delay min -to $lockups -group_path_count 100 -sort_by_slack {*}$format > $reports/lockup_hold.rpt
report_checks -path_delay max -from $lockups -group_path_count 100 -sort_by_slack {*}$format > $reports/lockup_out_setup.rpt
report_checks -path_delay min -from $lockups -group_path_count 100 -sort_by_slack {*}$format > $reports/lockup_out_hold.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack {*}$format > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack {*}$format > $reports/hold.rpt

# worst slack over one or more sets of paths, with its ends
proc worst {delay args} {
  set found {}
  foreach scope $args {
    foreach path [find_timing_paths -path_delay $delay {*}$scope -sort_by_slack -group_path_count 1] {
      if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
        set found $path
      }
    }
  }
  if {$found eq ""} {
    return none
  }
  format "%.3f %s -> %s" [get_property $found slack] [get_full_name [get_property $found startpoint]] \
    [get_full_name [get_property $found endpoint]]
}

# Paths from or to a port are shown and not judged. A port's budget counts from the mean clock arrival at the
# top's own registers, as sign-off times the top, while this session would take the mean over the slices'
# registers too.
set across [list -through $edge_pins]
set inputs [list -from [all_inputs]]
set outputs [list -to [all_outputs]]
set summary [open $reports/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "top_parasitics $::env(TOP_SPEF)"
puts $summary "slice_parasitics $::env(SLICE_SPEF)"
puts $summary "unannotated_drivers $unannotated"
puts $summary "lockup_latches [llength $lockups]"
puts $summary "lockup_data_pins [llength $lockup_data]"
foreach {name delay scopes} [list \
    boundary_setup max [list [list -from $flops -to $flop_ends {*}$across]] \
    boundary_hold min [list [list -from $flops -to $flop_ends {*}$across]] \
    register_setup max [list [list -from $flops -to $flop_ends]] \
    register_hold min [list [list -from $flops -to $flop_ends]] \
    lockup_setup max [list [list -from $flops -to $lockups]] \
    lockup_hold min [list [list -from $flops -to $lockups]] \
    lockup_out_setup max [list [list -from $lockups -to $flop_ends]] \
    lockup_out_hold min [list [list -from $lockups -to $flop_ends]] \
    port_setup max [list [concat $inputs $across] [concat $across $outputs] [concat $inputs -to [list $lockups]] \
      [concat -from [list $lockups] $outputs]] \
    port_hold min [list [concat $inputs $across] [concat $across $outputs] [concat $inputs -to [list $lockups]] \
      [concat -from [list $lockups] $outputs]]] {
  puts $summary "$name [worst $delay {*}$scopes]"
}
close $summary
puts [read [open $reports/summary.txt]]
