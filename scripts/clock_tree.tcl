foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# parasitics only, for a layout whose own run wrote none; a net that the extractor found no pin of (a router
# fault) gets an empty section that the timer can't read, so such nets are dropped and listed
if {[info exists ::env(EXTRACT_RULES)]} {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(SPEF).raw
  set file [open $::env(SPEF).raw]
  set text [read $file]
  close $file
  set names [dict create]
  foreach {line index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $text 0 [string first "*D_NET" $text]]] {
    dict set names $index $name
  }
  set sections [split [string map [list "\n*D_NET " "\x01"] $text] "\x01"]
  set kept [list [lindex $sections 0]]
  set dropped {}
  foreach section [lrange $sections 1 end] {
    if {[regexp {^(\S+)[^\n]*\n\*CONN\n\*CAP} $section -> index]} {
      lappend dropped [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
    } else {
      lappend kept $section
    }
  }
  set file [open $::env(SPEF) w]
  puts -nonewline $file [join $kept "\n*D_NET "]
  close $file
  set file [open $::env(SPEF).dropped w]
  puts $file [join $dropped "\n"]
  close $file
  file delete $::env(SPEF).raw
  puts "[llength $dropped] nets without pins left out of $::env(SPEF)"
  exit
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# the timer keeps no query for a clock's own slew limit, so the SDC's calls are recorded on their way in
set ::clock_path_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
proc ::sta::set_slew_limit_clk {clock edges path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::clock_path_limits [list [get_name $clock] [sta::time_sta_ui $slew]]
  }
  ::sta::set_slew_limit_clk_sdc $clock $edges $path_type $min_max $slew
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set out [open $::env(OUT).csv w]
puts $out "clock,pin,cell,kind,slew_ns,late_ns,early_ns"
set captures [open $::env(OUT).captures.csv w]
puts $captures "macro_pin,register_pin"
set file [open $::env(OUT).parasitics w]
puts $file $::env(SPEF)
close $file
set limits [open $::env(OUT).limits w]
foreach limit $::clock_path_limits {
  puts $limits $limit
}
close $limits

proc figure {value} {
  if {$value eq "" || [string is double -strict $value] == 0} {
    return ""
  }
  format %.4f $value
}

proc record {clock pin cell kind inverted} {
  global out
  set edge [expr {$inverted ? "fall" : "rise"}]
  puts $out [join [list $clock [get_full_name $pin] $cell $kind [figure [get_property $pin slew_max]] \
    [figure [get_property $pin arrival_max_$edge]] [figure [get_property $pin arrival_min_$edge]]] ,]
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

set tree_nets [dict create]

# every pin of each clock's tree, from its source ports through buffers, inverters, gates and muxes to the
# clock pins of registers, macros and hardened blocks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set front {}
  foreach source [get_property $clock sources] {
    record $name $source [get_full_name $source] source 0
    lappend front [list [get_nets [get_full_name $source]] 0]
  }
  set seen [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      dict set tree_nets [get_full_name $net] $name
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input" || [dict exists $seen [get_full_name $pin]]} {
          continue
        }
        dict set seen [get_full_name $pin] 1
        set cell [get_cells -of_objects $pin]
        set reference [get_property $cell ref_name]
        set library_cell [get_lib_cells -of_objects $cell]
        set instance [$block findInst [get_full_name $cell]]
        if {[get_property $library_cell is_memory]} {
          record $name $pin $reference macro $inverted
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
              set register [register_clock_pin [get_cells -of_objects $load]]
              if {$register ne "" && [get_property $load lib_pin_name] eq "D"} {
                puts $captures "[get_full_name $pin],[get_full_name $register]"
              }
            }
          }
        } elseif {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
          record $name $pin $reference block $inverted
        } elseif {[get_property $pin is_register_clock]} {
          record $name $pin $reference register $inverted
        } elseif {[register_clock_pin $cell] ne ""} {
          record $name $pin $reference data $inverted
        } else {
          record $name $pin $reference tree $inverted
          set flip [expr {$inverted ^ [get_property $library_cell is_inverter]}]
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            record $name $output $reference tree $flip
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ne ""} {
              lappend next [list $output_net $flip]
            }
          }
        }
      }
    }
    set front $next
  }
}
close $out
close $captures

# each macro's worst read path from A_CLK, the only clock of A_DOUT in the kit's Liberty, at the corner loaded
set reads [open $::env(OUT).reads.csv w]
puts $reads "macro,setup_ns,hold_ns"
foreach cell [get_cells -hierarchical *] {
  if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set slacks {}
  foreach delay {max min} {
    set path [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    lappend slacks [expr {[llength $path] == 1 ? [figure [get_property $path slack]] : ""}]
  }
  puts $reads [join [list [get_full_name $cell] {*}$slacks] ,]
}
close $reads

# a tree net that the parasitics left out makes its figures unsound
set unannotated 0
if {[file exists $::env(SPEF).dropped]} {
  set file [open $::env(SPEF).dropped]
  foreach net_name [split [read $file] "\n"] {
    if {[dict exists $tree_nets $net_name]} {
      incr unannotated
    }
  }
  close $file
}
set file [open $::env(OUT).unannotated w]
puts $file $unannotated
close $file
