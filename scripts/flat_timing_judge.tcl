set settings {mode corner top_parasitics slice_parasitics unannotated_drivers lockup_latches lockup_data_pins}
set judged {boundary_setup boundary_hold register_setup register_hold lockup_setup lockup_hold lockup_out_setup
  lockup_out_hold}
set shown {port_setup port_hold}
set number {^-?[0-9]+\.[0-9]+$}

set failed 0
proc fail {message} {
  puts "FAIL $message"
  set ::failed 1
}

# each path of a setup report on the latches' data pins, as {latch slack borrowed limit}
proc borrowing {report session} {
  set file [open $report]
  set text [read $file]
  close $file
  set blocks [regexp -all -inline -indices -lineanchor {^Startpoint: } $text]
  set paths {}
  foreach start $blocks next [concat [lrange $blocks 1 end] [list [list [string length $text]]]] {
    set block [string range $text [lindex $start 0] [expr {[lindex $next 0] - 1}]]
    if {![regexp -lineanchor {^Endpoint: (\S+)} $block -> latch]} {
      fail "$session: a path of [file tail $report] has no endpoint"
      continue
    }
    if {![regexp -lineanchor {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $block -> slack]} {
      fail "$session: the path to $latch in [file tail $report] has no slack"
      continue
    }
    set borrows [regexp -lineanchor {time borrowed from endpoint$} $block]
    set most [regexp -lineanchor {^max time borrow\s+(-?[0-9.]+)$} $block -> limit]
    set actual [regexp -lineanchor {^actual time borrow\s+(-?[0-9.]+)$} $block -> borrowed]
    if {$borrows && !($most && $actual)} {
      fail "$session: $latch borrows in [file tail $report], which gives no maximum and actual borrow"
      continue
    }
    if {!$borrows} {
      set limit none
      set borrowed 0.0
    }
    lappend paths [list $latch $slack $borrowed $limit]
  }
  return $paths
}

if {![llength $argv]} {
  fail "no session folder given"
}
foreach folder $argv {
  set session [file tail $folder]
  if {![file exists $folder/summary.txt]} {
    fail "$session: no summary.txt"
    continue
  }

  # summary lines, each a known name with its value
  set figures {}
  set file [open $folder/summary.txt]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    set name [lindex [split $line] 0]
    set value [string range $line [string length $name]+1 end]
    if {$name ni [concat $settings $judged $shown] || [dict exists $figures $name] || $value eq ""} {
      fail "$session: unparsed line in summary.txt: $line"
      continue
    }
    dict set figures $name $value
  }
  close $file
  set missing {}
  foreach name [concat $settings $judged $shown] {
    if {![dict exists $figures $name]} {
      fail "$session: summary.txt has no $name"
      dict set figures $name none
      lappend missing $name
    }
  }
  set mode [dict get $figures mode]
  set corner [dict get $figures corner]
  set where "in $mode at $corner"

  # parasitics of the session's own corner, on every loaded net
  foreach level {top slice} {
    if {![string match *_$corner.spef [dict get $figures ${level}_parasitics]]} {
      fail "$session: the ${level}'s parasitics [dict get $figures ${level}_parasitics] are not of the $corner corner"
    }
  }
  if {[dict get $figures unannotated_drivers] ne "0"} {
    fail "$session: [dict get $figures unannotated_drivers] loaded nets without parasitics $where"
  }

  # slack of the flip-flop paths and of the paths into and out of the lockup latches
  foreach name $judged {
    set value [dict get $figures $name]
    set slack [lindex [split $value] 0]
    puts "$mode $corner $name $value"
    if {$name in $missing} {
      continue
    } elseif {$slack eq "none"} {
      fail "$name: no path $where"
    } elseif {![regexp $number $slack]} {
      fail "$session: unparsed figure $name $value"
    } elseif {$slack < 0} {
      fail "$name $slack ns $where"
    }
  }
  foreach name $shown {
    puts "$mode $corner $name [dict get $figures $name] (not judged)"
  }

  # borrowed time, from the setup report on every latch's data pin
  set latches [dict get $figures lockup_latches]
  set data_pins [dict get $figures lockup_data_pins]
  if {![string is integer -strict $latches] || $latches < 1} {
    fail "$session: no lockup latches on the slices' ports $where"
  }
  if {![string is integer -strict $data_pins]} {
    fail "$session: unparsed figure lockup_data_pins $data_pins"
    continue
  }
  if {![file exists $folder/lockup_setup.rpt]} {
    fail "$session: no lockup_setup.rpt"
    continue
  }
  set paths [borrowing $folder/lockup_setup.rpt $session]
  if {[llength $paths] != $data_pins} {
    fail "$session: lockup_setup.rpt reports [llength $paths] of the $data_pins latch data pins in the summary"
  }

  # each latch on the side where the chains enter the slices or where they leave them
  set sides {}
  if {![file exists $folder/lockup_latches.txt]} {
    fail "$session: no lockup_latches.txt"
  } else {
    set file [open $folder/lockup_latches.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      if {![regexp {^(entering|leaving) (\S+)$} $line -> side latch]} {
        fail "$session: unparsed line in lockup_latches.txt: $line"
        continue
      }
      dict lappend sides $latch $side
    }
    close $file
  }
  if {[dict size $sides] != $latches} {
    fail "$session: lockup_latches.txt names [dict size $sides] latches, the summary $latches"
  }

  # the most borrowed on each side, and no latch past its borrow
  foreach side {entering leaving} {
    set on_side [llength [lsearch -all [dict values $sides] $side]]
    set most {}
    set count 0
    set borrowing 0
    foreach path $paths {
      lassign $path latch slack borrowed limit
      if {![dict exists $sides $latch]} {
        fail "$session: lockup_setup.rpt ends on $latch, which lockup_latches.txt does not name"
        dict set sides $latch none
      }
      if {$side ni [dict get $sides $latch]} {
        continue
      }
      incr count
      if {$borrowed > 0} {
        incr borrowing
      }
      if {$most eq "" || $borrowed > [lindex $most 2]} {
        set most $path
      }
      if {$slack < 0} {
        fail "lockup_borrow $latch slack $slack ns $where, past its borrow of $limit ns"
      }
    }
    lassign $most latch slack borrowed limit
    if {!$on_side} {
      puts "$mode $corner lockup_borrow $side: no latch"
    } elseif {!$count} {
      puts "$mode $corner lockup_borrow $side: no setup path into its $on_side latches"
    } elseif {!$borrowing} {
      puts "$mode $corner lockup_borrow $side 0.000: none of $count latches borrows"
    } else {
      puts [format "%s %s lockup_borrow %s %.3f of %.3f at %s, %d of %d latches borrow" $mode $corner $side $borrowed \
        $limit $latch $borrowing $count]
    }
  }
}

if {$failed} {
  exit 1
}
puts "pass flat timing: [llength $argv] sessions"
