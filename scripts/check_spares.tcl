set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)
source $::env(SETTINGS)

set block [ord::get_db_block]
set failures 0

proc judge {name passed detail} {
  global failures
  puts [format "%-5s %-14s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  return [format %.1f [expr {$value / 1000.0}]]
}

# a check's faults, the first ten listed beneath it
proc verdict {name faults detail} {
  judge $name [expr {[llength $faults] == 0}] [expr {[llength $faults] ? "[llength $faults] faults" : $detail}]
  foreach fault [lrange $faults 0 9] {
    puts "      $fault"
  }
}

# spares by group: spare_<area>_<index>_<cell>_<n>
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+\d*_\d+)_(\w+)_(\d+)$} [$inst getName] -> group kind]} {
    dict lappend groups $group $inst
  }
}
judge groups [expr {[dict size $groups] == $spare_groups}] "[dict size $groups] groups, $spare_groups planned"

# mix: each group holds the cells of its area's mix by name and master, and its tie cells
proc wanted_cells {mix} {
  global spare_tie_fanout
  set wanted [dict create]
  set inputs 0
  set resets 0
  foreach {master count} $mix {
    dict set wanted $master $count
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] eq "RESET_B"} {
        incr resets $count
      } else {
        incr inputs $count
      }
    }
  }
  dict set wanted sg13g2_tielo [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  if {$resets} {
    dict set wanted sg13g2_tiehi [expr {($resets + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  }
  return $wanted
}
set mix_faults {}
set kinds {}
dict for {group members} $groups {
  regexp {^([a-z]+)} $group -> area
  set wanted [wanted_cells [expr {[info exists spare_mix_$area] ? [set spare_mix_$area] : $spare_mix}]]
  lappend kinds "[tcl::mathop::+ {*}[dict values $wanted]] cells in $area"
  set found [dict create]
  foreach inst $members {
    set master [[$inst getMaster] getName]
    regexp {^spare_[a-z]+\d*_\d+_(\w+)_\d+$} [$inst getName] -> kind
    if {"sg13g2_$kind" ne $master} {
      lappend mix_faults "[$inst getName] is $master"
    }
    dict incr found $master
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $wanted]} {
    lappend mix_faults "$group holds [lsort -stride 2 $found]"
  }
}
verdict mix $mix_faults "every group as its area's mix: [join [lsort -unique $kinds] {, }]"

# fixed in place
set loose {}
dict for {group members} $groups {
  foreach inst $members {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      lappend loose "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
}
verdict fixed $loose "every spare cell fixed"

# distance: every register of the design, or at a level whose settings say so every cell, within spare_distance
# um, x plus y, of a group's centre
if {![info exists spare_reach]} {
  set spare_reach registers
}
set centres {}
dict for {group members} $groups {
  set xs {}
  set ys {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set limit [expr {round($spare_distance * 1000)}]
set registers 0
set worst 0
set worst_name ""
set far {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] ||
      [regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]} {
    continue
  }
  set clocked [expr {$spare_reach eq "cells"}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {CLK GATE GATE_N}} {
      set clocked 1
    }
  }
  if {!$clocked} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $limit} {
    lappend far "[$inst getName] at [um $x] [um $y] is [expr {$nearest eq "" ? "without a group" : "[um $nearest] um from its nearest group"}]"
  }
  if {$nearest ne "" && $nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
if {$registers == 0} {
  lappend far "no $spare_reach"
}
verdict distance $far "$registers $spare_reach, the furthest [um $worst] um from a group ($worst_name), limit $spare_distance um"

# inputs: each on a net that a tie cell of the same group drives, and that reaches nothing outside the group
proc group_of {inst} {
  if {[regexp {^spare_([a-z]+\d*_\d+)_} [$inst getName] -> group]} {
    return $group
  }
  return ""
}
set tie_faults {}
set tied 0
dict for {group members} $groups {
  foreach inst $members {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend tie_faults "$pin is open"
        continue
      }
      set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
      set strangers [lmap other [$net getITerms] {expr {[group_of [$other getInst]] ne $group ? [$other getInst] : [continue]}}]
      if {[llength $drivers] != 1 || ![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
        lappend tie_faults "$pin is on [$net getName], which no tie cell alone drives"
      } elseif {[llength $strangers] || [llength [$net getBTerms]]} {
        lappend tie_faults "$pin shares [$net getName] with cells or ports outside its group"
      } elseif {[llength [$net getITerms]] - 1 > $spare_tie_fanout} {
        lappend tie_faults "[$net getName] has [expr {[llength [$net getITerms]] - 1}] loads, over $spare_tie_fanout"
      } else {
        incr tied
      }
    }
  }
}
verdict tied-inputs $tie_faults "$tied inputs on their groups' tie cells"

# outputs open
set driven {}
set outputs 0
dict for {group members} $groups {
  foreach inst $members {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend driven "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
}
verdict open-outputs $driven "$outputs outputs, none connected"

# scan: a spare flip-flop's scan data and enable are held low by its group's tie, and no scan pin or port of
# the design is on a spare's net
set scan_faults {}
dict for {group members} $groups {
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {SCD SCE} && ![string match *_low_* [$net getName]]} {
        lappend scan_faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm && [[$other getMTerm] getName] in {SCD SCE} && [group_of [$other getInst]] ne $group} {
          lappend scan_faults "[$inst getName] is on [$net getName] with [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_* [$bterm getName]]} {
          lappend scan_faults "[$inst getName] is on [$net getName] with the port [$bterm getName]"
        }
      }
    }
  }
}
verdict scan-chains $scan_faults "no spare on a chain"

# area, apart from the design's cells
set spare_area 0
set spare_cells 0
dict for {group members} $groups {
  foreach inst $members {
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / 1e6}]
    incr spare_cells
  }
}
puts [format "spares: %d cells in %d groups, %.0f um2" $spare_cells [dict size $groups] $spare_area]

puts "check_spares: $failures of 7 checks failed"
exit [expr {$failures > 0}]
