set view $::env(TIMING_VIEW)
set mode $::env(TIMING_MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

# cells and memories of one corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $platform/lib/${sram}_[dict get $sram_corners $corner].lib

proc read_table {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  set file [open $path]
  set rows [lmap line [split [string trim [read $file]] "\n"] {split $line "\t"}]
  close $file
  if {![llength $rows]} {
    error "$path is empty"
  }
  return $rows
}

proc slack {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
    return none
  }
  format %.4f $value
}

proc path_ends {path} {
  if {$path eq ""} {
    return none
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return "$start -> $end"
}

# the design as this view times it
set ::clock_tree_built 1
set sdc $::env(SDC)
if {$view eq "models"} {
  # the top as sign-off times it, the slices by their Liberty views
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design merge_top
  read_spef $::env(TOP_SPEF)
} elseif {$view eq "flat"} {
  # both levels as routed, in one network with the parasitics joined at the slices' pins
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design merge_top
  read_spef $::env(FLAT_SPEF)

  # The port budgets count from the register that the model session chose. Chosen here, the mean would take in
  # the slices' registers and move every port path by the difference.
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach row [read_table $::env(REFERENCE)] {
    lassign $row clock pin
    set line "set ${clock}_arrival \[at_mean_arrival $clock\]"
    set pattern [string map {[ \\[ ] \\]} $pin]
    set fixed "set ${clock}_arrival \[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"
    if {[llength [regexp -all -inline -lineanchor "^[string map {[ \\[ ] \\]} $line]$" $text]] != 1} {
      error "$sdc holds no single line '$line'"
    }
    set text [string map [list $line $fixed] $text]
  }
  set sdc $reports/constraints.sdc
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
} elseif {$view eq "wrapper"} {
  # an empty level around the top's own model, with the top's ports
  read_lef $::env(TOP_LEF)
  read_liberty $::env(TOP_LIB)
  set file [open $::env(TOP_NETLIST)]
  set declarations {}
  set names {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations " $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[a-z0-9_]+ [^ ]+ \()} $line] && [llength $names]} {
      break
    }
  }
  close $file
  if {![llength $names]} {
    error "no port declarations in $::env(TOP_NETLIST)"
  }
  set wrapper $reports/merge_block.v
  set file [open $wrapper w]
  puts $file "module merge_block ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file " merge_top u_top ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design merge_block
} else {
  error "unknown view $view"
}
read_sdc $sdc

# every loaded net carries parasitics, but for the header inputs that no cell reads
if {$view ne "wrapper"} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set file [open $reports/annotation.rpt]
  set unannotated 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -of_objects $driver]
      } else {
        set net [get_nets $name]
      }
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        puts "unannotated driver $name"
        incr unannotated
      }
    }
  }
  close $file
  if {$unannotated} {
    error "$unannotated loaded nets without parasitics"
  }
}

set latches {}
foreach latch [all_registers -level_sensitive] {
  dict set latches [get_full_name $latch] 1
}
set summary [open $reports/summary.txt w]
puts $summary "view $view"
puts $summary "mode $mode"
puts $summary "corner $corner"

# slack at each slice pin, as the model times it: a path ends at an input's check or starts at an output's arc
if {$view eq "models"} {
  set table [open $reports/slice_pins.tsv w]
  set count 0
  foreach slice [get_cells -filter "ref_name == merge_slice" *] {
    foreach pin [get_pins -of_objects $slice] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      set net [expr {$net eq "" ? "none" : [get_full_name $net]}]
      set kind [expr {[get_name $pin] eq "clk" ? "clock" : "data"}]
      set row [list $name $direction $net]
      set ends {}
      foreach delay {max min} {
        set path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {$path ne "" && $kind eq "data"} {
          foreach end {startpoint endpoint} {
            set cell [join [lrange [split [get_full_name [get_property $path $end]] /] 0 end-1] /]
            if {[dict exists $latches $cell]} {
              set kind lockup
            }
          }
        }
        # a slack query frees the path, so its ends are read first
        lappend ends [path_ends $path]
        lappend row [slack [get_property $pin slack_$delay]]
      }
      puts $table [join [concat [list [lindex $row 0] $kind] [lrange $row 1 end] $ends] "\t"]
      incr count
    }
  }
  close $table
  puts $summary "slice_pins $count"

  # the registers that the port budgets count from, for the flat session
  set reference [open $reports/reference.tsv w]
  foreach clock {clk tck} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "no reference register for $clock"
    }
    set pin [lindex $words 3]

    # its clock arrival, as the capture clock of its own checks: early in setup, late in hold; a synchroniser's first
    # stage has no timed check at its data pin, so there its clock pin's own early and late arrivals stand in
    set row [list $clock [get_full_name $pin]]
    foreach delay {max min} arrival {arrival_min_rise arrival_max_rise} {
      set data [lmap other [get_pins -of_objects [$pin instance]] {
        expr {[get_name $other] eq "D" ? $other : [continue]}
      }]
      set path [lindex [find_timing_paths -to $data -path_delay $delay -group_path_count 1] 0]
      if {$path ne ""} {
        set value [sta::time_sta_ui [$path target_clk_delay]]
        puts "reference $clock $delay: [format %.4f $value] ns by its check, [format %.4f [get_property $pin $arrival]] ns at its clock pin"
      } else {
        set value [get_property $pin $arrival]
        if {$value eq "" || ![string is double $value]} {
          error "no $delay check at the data pin of [get_full_name $pin] and no clock arrival at its clock pin"
        }
        puts "reference $clock $delay: [format %.4f $value] ns at its clock pin, which has no timed check at its data pin"
      }
      lappend row [format %.4f $value]
    }
    puts $reference [join $row "\t"]
  }
  close $reference
}

# the same pins in the flat network: the loads inside a slice for an input, those outside for an output
if {$view eq "flat"} {
  set table [open $reports/slice_pins.tsv w]
  set count 0
  foreach row [read_table $::env(MODEL_PINS)] {
    lassign $row name kind direction net
    set slice [lindex [split $name /] 0]
    set worst {max none min none}
    set at {max none min none}
    if {$net ne "none"} {
      set found [get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $net]]
      if {[llength $found] != 1} {
        error "the flat network has no single net $net"
      }
      foreach pin [get_pins -of_objects $found] {
        set inside [string match $slice/* [get_full_name $pin]]
        if {[get_property $pin direction] ne "input" || $inside != ($direction eq "input")} {
          continue
        }
        foreach delay {max min} {
          set value [slack [get_property $pin slack_$delay]]
          if {$value ne "none" && ([dict get $worst $delay] eq "none" || $value < [dict get $worst $delay])} {
            dict set worst $delay $value
            dict set at $delay $pin
          }
        }
      }
    }
    set ends {}
    foreach delay {max min} {
      set path ""
      if {[dict get $at $delay] ne "none"} {
        set path [find_timing_paths -through [dict get $at $delay] -path_delay $delay -group_path_count 1 \
          -endpoint_path_count 1]
      }
      lappend ends [path_ends $path]
    }
    puts $table [join [list $name $kind $direction $net [dict get $worst max] [dict get $worst min] {*}$ends] "\t"]
    incr count
  }
  close $table
  puts $summary "slice_pins $count"
}

# worst slack at each port of the top, in its own timing and through its model
if {$view eq "models" || $view eq "wrapper"} {
  set table [open $reports/ports.tsv w]
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk jtag_tck}} {
      continue
    }
    set row [list $name [get_property $port direction]]
    foreach delay {max min} {
      lappend row [slack [get_property $port slack_$delay]]
    }

    # a setup path that ends at a lockup latch, which borrows, is told apart as at the slice pins
    set kind [expr {$view eq "wrapper" ? "model" : "data"}]
    foreach delay {max min} {
      set path [find_timing_paths -through $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {$path ne "" && $delay eq "max" && $view eq "models"} {
        set cell [join [lrange [split [get_full_name [get_property $path endpoint]] /] 0 end-1] /]
        if {[dict exists $latches $cell]} {
          set kind lockup
        }
      }
      lappend row [path_ends $path]
    }
    lappend row $kind
    puts $table [join $row "\t"]
    incr count
  }
  close $table
  puts $summary "ports $count"
}
close $summary
puts [read [open $reports/summary.txt]]
