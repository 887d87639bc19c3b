# the fewest equal parts of a box, in um, whose half width and half height add up to at most the distance;
# a group stands at the centre of each part, so no point of the box is further than that from a group
proc spare_centres {box distance} {
  lassign $box x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set best {}
  for {set across 1} {$across <= ceil($width)} {incr across} {
    set left [expr {$distance - $width / (2.0 * $across)}]
    if {$left <= 0} {
      continue
    }
    set up [expr {max(1, int(ceil($height / (2.0 * $left))))}]
    if {$best eq "" || $across * $up < [lindex $best 0] * [lindex $best 1]} {
      set best [list $across $up]
    }
  }
  lassign $best across up
  set centres {}
  for {set j 0} {$j < $up} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
      lappend centres [list [expr {$x1 + ($i + 0.5) * $width / $across}] [expr {$y1 + ($j + 0.5) * $height / $up}]]
    }
  }
  return $centres
}

# rows that span x1 to x2, as {yMin row} pairs from south to north
proc spare_rows_across {x1 x2} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
      lappend found [list [$box yMin] $row]
    }
  }
  return [lsort -integer -index 0 $found]
}

# one group of spare_mix centred on x y (um) in spare_rows rows, or in as many as given, with every input on a tie
# cell of its own and every output open
proc spare_group {name x y {rows_used ""} {mix ""}} {
  global spare_mix spare_rows spare_tie_fanout
  if {$rows_used eq ""} {
    set rows_used $spare_rows
  }
  if {$mix eq ""} {
    set mix $spare_mix
  }
  set db [ord::get_db]
  set block [ord::get_db_block]

  set cells {}
  foreach {master count} $mix {
    regsub {^sg13g2_} $master {} kind
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$n]
    }
  }

  # inputs on tie cells, at most spare_tie_fanout pins a tie, the libraries' fanout limit; the flip-flop's reset
  # is held high, so that a fix may use it as a data register, which has no reset
  set low {}
  set high {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
  }
  foreach {level inputs kind pin} [list low $low tielo L_LO high $high tiehi L_HI] {
    set tie_master [$db findMaster sg13g2_$kind]
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master spare_${name}_${kind}_$ties]
      set net [odb::dbNet_create $block spare_${name}_${level}_$ties]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $tie
      incr ties
    }
  }

  # rows: the widest cell first, each to the row that is shortest so far
  set widths [lmap inst $cells {[$inst getMaster] getWidth}]
  set total [tcl::mathop::+ {*}$widths]
  set lengths [lrepeat $rows_used 0]
  set members [lrepeat $rows_used {}]
  foreach entry [lsort -integer -decreasing -index 1 [lmap inst $cells width $widths {list $inst $width}]] {
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + [lindex $entry 1]}]
    lset members $shortest [concat [lindex $members $shortest] [list [lindex $entry 0]]]
  }
  set span [tcl::mathfunc::max {*}$lengths]
  set x1 [expr {round($x * 1000) - $span / 2}]
  set rows [spare_rows_across $x1 [expr {$x1 + $span}]]
  set height [[[lindex $rows 0 1] getSite] getHeight]
  set centre [expr {round($y * 1000) - $rows_used * $height / 2}]
  set best ""
  for {set first 0} {$first + $rows_used <= [llength $rows]} {incr first} {
    set window [lrange $rows $first [expr {$first + $rows_used - 1}]]
    if {[lindex $window end 0] - [lindex $window 0 0] != ($rows_used - 1) * $height} {
      continue
    }
    set offset [expr {abs([lindex $window 0 0] - $centre)}]
    if {$best eq "" || $offset < [lindex $best 0]} {
      set best [list $offset $window]
    }
  }
  if {$best eq ""} {
    error "no $rows_used rows in a run for spare group $name at $x $y"
  }

  foreach entry [lindex $best 1] row_members $members {
    lassign $entry row_y row
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left [expr {$origin + round(double($x1 - $origin) / $site) * $site}]
    # fixed and dont_touch, so that placement, repair and the clock tree leave the group as it is
    foreach inst $row_members {
      $inst setOrient [$row getOrient]
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
  }
  return [llength $cells]
}

# groups over named boxes, in um; an area in rows_at is given the rows of its groups, the y of their centre and
# its mix, the others keep spare_rows about the box's centres; the count must be the one that the settings plan
proc place_spares {areas {rows_at {}}} {
  global spare_distance spare_groups
  set groups 0
  set cells 0
  foreach {area box} $areas {
    set index 0
    foreach centre [spare_centres $box $spare_distance] {
      if {[dict exists $rows_at $area]} {
        lassign [dict get $rows_at $area] rows_used y mix
        incr cells [spare_group ${area}_$index [lindex $centre 0] $y $rows_used $mix]
      } else {
        incr cells [spare_group ${area}_$index {*}$centre]
      }
      incr index
      incr groups
    }
    puts "spares: $index groups in $area"
  }
  if {$groups != $spare_groups} {
    error "$groups spare groups within $spare_distance um of every point, where the plan has $spare_groups"
  }
  puts "spares: $groups groups of $cells cells"
}
