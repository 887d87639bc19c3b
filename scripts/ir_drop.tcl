foreach lef $::env(LEFS) {
  read_lef $lef
}
# no Liberty is read: with it the analysis added the timer's own power to the figures set below, and the slice
# drew 89 mA through its supply pins where 72 mW at 1.2 V is 60 mA
read_def $::env(DEF)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# instance power: the first rule whose pattern matches the master gives each instance its class and watts, and
# a list of each instance's watts, where given, replaces the rule's watts
set listed [dict create]
if {[info exists ::env(INSTANCE_POWER)]} {
  set file [open $::env(INSTANCE_POWER)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set listed {*}$line
    }
  }
  close $file
  if {[dict size $listed] == 0} {
    error "no instance power in $::env(INSTANCE_POWER)"
  }
}
set rules {}
set file [open $::env(POWER_RULES)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 3} {
    lappend rules $line
  }
}
close $file
if {[llength $rules] == 0} {
  error "no power rules in $::env(POWER_RULES)"
}
set counts [dict create]
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set rule ""
  foreach candidate $rules {
    if {[regexp [lindex $candidate 1] $master]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    error "no power rule matches $master ([$inst getName])"
  }
  lassign $rule name pattern watts
  # the DEF escapes the brackets of a name, the timer's list does not
  set plain [string map {\\ {}} [$inst getName]]
  if {[dict size $listed] > 0} {
    if {![dict exists $listed $plain]} {
      error "no power listed for [$inst getName] ($master)"
    }
    set watts [dict get $listed $plain]
  }
  dict incr counts $name
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
set summary [open $out/summary.txt w]
dict for {name count} $counts {
  puts $summary "instances $name $count"
}
puts $summary "power_w $total"
puts $summary "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $summary "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $summary "block [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
  }
}

# static analysis of each rail, fed at the net's own pins
set sources [open $out/sources.csv w]
puts $sources "net,layer,x0,y0,x1,y1"
foreach {net_name volts} [list VDD $::env(SUPPLY) VSS 0.0] {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "$net_name has no pins to feed it"
  }
  puts $summary "sources $net_name [llength [$bterm getBPins]] [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]"
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $sources [join [list $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
    }
  }
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -enable_em -em_outfile $out/$net_name.em.csv -voltage_file $out/$net_name.voltage.csv
}
close $summary
close $sources

# supply shapes with their widths and cuts, so that each analysed resistor can be sized; a via's metal pads
# are kept too, because the analysis joins the vias of a stack through short pieces of them
proc via_shapes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  lassign [$shape getViaXY] x y
  set cuts 0
  set pads {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      incr cuts
    } else {
      lappend pads [list [$layer getRoutingLevel] [$layer getName] \
        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  list $cuts [lsort -integer -index 0 $pads]
}

set shapes [open $out/shapes.csv w]
puts $shapes "net,kind,layer,top_layer,x0,y0,x1,y1,cuts,owner"
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lassign [via_shapes $shape] cuts pads
        puts $shapes [join [list $net_name via [lindex $pads 0 1] [lindex $pads end 1] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] $cuts ""] ,]
        foreach pad $pads {
          puts $shapes [join [list $net_name pad [lindex $pad 1] "" {*}[lrange $pad 2 5] 0 ""] ,]
        }
      } else {
        puts $shapes [join [list $net_name wire [[$shape getTechLayer] getName] "" [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] 0 ""] ,]
      }
    }
  }
}

# supply pins of macros and hardened blocks, placed by their orientation
proc placed_box {inst box} {
  set bbox [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
    MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default {
      error "[$inst getName] is placed [$inst getOrient], which this script does not turn"
    }
  }
  list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        puts $shapes [join [list [$net getName] pin [[$box getTechLayer] getName] "" {*}[placed_box $inst $box] 0 \
          [$inst getName]/[[$iterm getMTerm] getName]] ,]
      }
    }
  }
}
close $shapes
