# allowed difference, model slack minus true slack in ns, as {optimistic pessimistic} for each corner and check, and
# at the top for each kind of port; Integration notes, Model accuracy derives them
set allowed {
  slices {
    slow {setup {0.19 0.35} hold {0.19 0.35}}
    fast {setup {0.07 0.14} hold {0.07 0.14}}
  }
  top {
    slow {
      setup {input {0.05 0.13} scan {0.05 0.51} output {0.05 0.05}}
      hold {input {0.13 0.05} scan {0.51 0.05} output {0.05 0.05}}
    }
    fast {
      setup {input {0.02 0.05} scan {0.02 0.16} output {0.02 0.02}}
      hold {input {0.05 0.02} scan {0.16 0.02} output {0.02 0.02}}
    }
  }
}
set number {^-?[0-9]+\.[0-9]+$}
set checks {setup max hold min}
set resets {rst_n jtag_trst_n}

set failed 0
proc fail {message} {
  puts "FAIL $message"
  set ::failed 1
}

proc read_rows {path columns} {
  set rows {}
  if {![file exists $path]} {
    fail "no [file tail [file dirname $path]]/[file tail $path]"
    return $rows
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {![llength $lines] || [lindex $lines 0] eq ""} {
    fail "[file tail [file dirname $path]]/[file tail $path] is empty"
    return $rows
  }
  foreach line $lines {
    set fields [split $line "\t"]
    if {[llength $fields] != $columns} {
      fail "unparsed line in [file tail [file dirname $path]]/[file tail $path]: $line"
      continue
    }
    dict set rows [lindex $fields 0] $fields
  }
  return $rows
}

proc read_summary {folder view mode corner} {
  set figures {}
  set path $folder/summary.txt
  if {![file exists $path]} {
    fail "no [file tail $folder]/summary.txt"
    return $figures
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if {![regexp {^(view|mode|corner|slice_pins|ports) (\S+)$} $line -> name value]} {
      fail "unparsed line in [file tail $folder]/summary.txt: $line"
      continue
    }
    dict set figures $name $value
  }
  close $file
  foreach {name value} [list view $view mode $mode corner $corner] {
    if {![dict exists $figures $name] || [dict get $figures $name] ne $value} {
      fail "[file tail $folder] is not the $view session of $mode at $corner"
    }
  }
  return $figures
}

# a slack whose path column names no path is none; a port without a check still reports one
proc slack_of {row column offset} {
  if {[lindex $row [expr {$column + $offset}]] eq "none"} {
    return none
  }
  lindex $row $column
}

# One value pair: both slacks or neither, and the difference within its limits. A path through the model with none
# in this mode's true timing passes only where the other mode's true timing has one, since the model then carries
# that mode's arc; it returns "other" and is shown.
proc compare {level session check name model true other allowance} {
  lassign $allowance optimistic pessimistic
  if {$model eq "none" && $true eq "none"} {
    return {}
  }
  foreach value [list $model $true] {
    if {$value ne "none" && ![regexp $::number $value]} {
      fail "$session: unparsed slack $value at $name"
      return {}
    }
  }
  if {$model eq "none"} {
    fail "$session $check: $name has a path in the true timing ($true ns) and none through the model"
    return {}
  }
  if {$true eq "none"} {
    if {$other ne "none" && [regexp $::number $other]} {
      return other
    }
    fail "$session $check: $name has a path through the model ($model ns) and none in the true timing of either mode"
    return {}
  }
  set difference [expr {$model - $true}]
  if {$difference > $optimistic} {
    fail [format "%s %s: %s model %.3f ns, true %.3f ns, %.3f ns optimistic, over the %s allowance of %.3f ns" \
      $session $check $name $model $true $difference $level $optimistic]
  } elseif {-$difference > $pessimistic} {
    fail [format "%s %s: %s model %.3f ns, true %.3f ns, %.3f ns pessimistic, over the %s allowance of %.3f ns" \
      $session $check $name $model $true [expr {-$difference}] $level $pessimistic]
  }
  return $difference
}

# one compared pair into the table, and into the largest differences of its level, mode, corner, check and kind
proc record {level mode corner check name kind model true difference allowance paths} {
  set judged [expr {$allowance ne {1e9 1e9}}]
  if {$difference eq "other"} {
    puts $::table [join [list $level $mode $corner $check $name "other mode" $model none none shown shown {*}$paths] "\t"]
    dict incr ::other_mode "$level $mode $corner"
    return
  }
  puts $::table [join [list $level $mode $corner $check $name $kind $model $true [format %.4f $difference] \
    {*}[expr {$judged ? $allowance : {shown shown}}] {*}$paths] "\t"]
  set key [list $level $mode $corner $check $kind]
  foreach {side sign} {optimistic 1 pessimistic -1} {
    if {![dict exists $::largest $key $side] || $sign * $difference > $sign * [lindex [dict get $::largest $key $side] 0]} {
      dict set ::largest $key $side [list $difference $name $model $true $judged {*}$allowance]
    }
  }
}

# the other mode's rows of a session's table, where its session was run, else none
proc other_rows {path columns} {
  if {![file exists $path]} {
    return {}
  }
  read_rows $path $columns
}

if {[llength $argv] < 2} {
  fail "usage: model_accuracy_judge.tcl FOLDER MODE-CORNER..."
  exit 1
}
set folder [lindex $argv 0]
set table [open $folder/table.tsv w]
puts $table [join {level mode corner check pin kind model true difference optimistic_allowed pessimistic_allowed model_path true_path} "\t"]
set largest {}
set other_mode {}

foreach session [lrange $argv 1 end] {
  if {![regexp {^(func|shift)-(slow|fast)$} $session -> mode corner]} {
    fail "unknown session $session"
    continue
  }
  set other_session [expr {$mode eq "func" ? "shift" : "func"}]-$corner

  # slice pins: the top with the slices' views against both levels flat
  set models [read_summary $folder/models-$session models $mode $corner]
  set flat [read_summary $folder/flat-$session flat $mode $corner]
  set model_pins [read_rows $folder/models-$session/slice_pins.tsv 8]
  set flat_pins [read_rows $folder/flat-$session/slice_pins.tsv 8]
  set other_flat_pins [other_rows $folder/flat-$other_session/slice_pins.tsv 8]
  if {![dict size $model_pins] || [dict size $model_pins] != [dict size $flat_pins]} {
    fail "$session: [dict size $model_pins] slice pins through the models, [dict size $flat_pins] flat"
  }
  if {[dict exists $models slice_pins] && [dict get $models slice_pins] != [dict size $model_pins]} {
    fail "$session: the summary counts [dict get $models slice_pins] slice pins, the table [dict size $model_pins]"
  }
  set counts {}
  dict for {name row} $model_pins {
    if {![dict exists $flat_pins $name]} {
      fail "$session: no flat figures for $name"
      continue
    }
    set true_row [dict get $flat_pins $name]
    set other_row [expr {[dict exists $other_flat_pins $name] ? [dict get $other_flat_pins $name] : {}}]
    set kind [lindex $row 1]
    if {$kind ni {data lockup clock}} {
      fail "$session: unknown kind $kind of $name"
      continue
    }
    if {[lindex [split $name /] end] in $resets} {
      set kind reset
    }
    dict incr counts $kind
    if {$kind eq "clock"} {
      continue
    }
    foreach {check delay} $checks {
      set column [expr {$check eq "setup" ? 4 : 5}]
      set model [slack_of $row $column 2]
      set true [slack_of $true_row $column 2]
      set other [expr {[llength $other_row] ? [slack_of $other_row $column 2] : "none"}]

      # A lockup latch that borrows ends its setup path with zero slack in both timings, and the difference moves
      # into the borrowed time, so these paths are shown and not judged. So are the resets, as at the ports.
      if {($kind eq "lockup" && $check eq "setup") || $kind eq "reset"} {
        set allowance {1e9 1e9}
      } else {
        set allowance [dict get $allowed slices $corner $check]
      }
      set difference [compare slices "$mode $corner" $check $name $model $true $other $allowance]
      if {$difference ne ""} {
        record slices $mode $corner $check $name $kind $model $true $difference $allowance \
          [list [lindex $row [expr {$column + 2}]] [lindex $true_row [expr {$column + 2}]]]
      }
    }
  }
  puts "$mode $corner slice pins: [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]"

  # the top's ports: its own model in an empty level against the top with the slices' views
  set wrapper [read_summary $folder/wrapper-$session wrapper $mode $corner]
  set model_ports [read_rows $folder/wrapper-$session/ports.tsv 7]
  set top_ports [read_rows $folder/models-$session/ports.tsv 7]
  set other_top_ports [other_rows $folder/models-$other_session/ports.tsv 7]
  set references [read_rows $folder/models-$session/reference.tsv 4]
  if {![dict size $model_ports] || [dict size $model_ports] != [dict size $top_ports]} {
    fail "$session: [dict size $model_ports] ports through the top's model, [dict size $top_ports] in the top"
  }

  # The top's budgets count from a register's clock arrival, late in setup and early in hold, and the empty level's
  # from the clock at the model's pin, so the arrival is taken off the model's slack.
  set offsets {}
  dict for {clock row} $references {
    lassign $row clock pin early late
    if {![regexp $number $early] || ![regexp $number $late]} {
      fail "$session: unparsed clock arrival of $pin"
      continue
    }
    dict set offsets $clock [list $early $late]
  }
  if {[dict size $offsets] != 2} {
    fail "$session: no clock arrival of the reference registers of clk and tck"
    continue
  }
  dict for {name row} $model_ports {
    if {![dict exists $top_ports $name]} {
      fail "$session: no figures of the top at $name"
      continue
    }
    set true_row [dict get $top_ports $name]
    set other_row [expr {[dict exists $other_top_ports $name] ? [dict get $other_top_ports $name] : {}}]
    set direction [lindex $row 1]
    set clock [expr {[string match jtag_* $name] || $name in {scan_in[20] scan_out[20]} ? "tck" : "clk"}]
    if {$name in $resets} {
      set kind reset
    } elseif {[lindex $true_row 6] eq "lockup"} {
      set kind lockup
    } elseif {[lindex $true_row 6] ne "data"} {
      fail "$session: unknown kind [lindex $true_row 6] of $name"
      continue
    } elseif {$direction eq "input" && [string match {scan_in*} $name]} {
      set kind scan
    } elseif {$direction in {input output}} {
      set kind $direction
    } else {
      fail "$session: unknown direction $direction of $name"
      continue
    }
    lassign [dict get $offsets $clock] early late
    foreach {check delay} $checks {
      set column [expr {$check eq "setup" ? 2 : 3}]
      set model [slack_of $row $column 2]
      set true [slack_of $true_row $column 2]
      set other [expr {[llength $other_row] ? [slack_of $other_row $column 2] : "none"}]
      if {$model ne "none" && [regexp $number $model] && $kind ne "reset"} {
        set shift [dict get [list input,setup -$late input,hold $early output,setup $late output,hold -$early] \
          $direction,$check]
        set model [format %.4f [expr {$model + $shift}]]
      }
      # The resets are bounded by a maximum delay that ignores clock latency, which the model's arcs against its
      # clock pin can't carry, so they are shown and not judged, and so is the setup of a port into a lockup latch.
      # A lockup latch's hold is judged as a chain input's.
      if {$kind eq "reset" || ($kind eq "lockup" && $check eq "setup")} {
        set allowance {1e9 1e9}
      } elseif {$kind eq "lockup"} {
        set allowance [dict get $allowed top $corner $check scan]
      } else {
        set allowance [dict get $allowed top $corner $check $kind]
      }
      set difference [compare top "$mode $corner" $check $name $model $true $other $allowance]
      if {$difference ne ""} {
        record top $mode $corner $check $name $kind $model $true $difference $allowance \
          [list [lindex $row [expr {$column + 2}]] [lindex $true_row [expr {$column + 2}]]]
      }
    }
  }
  puts "$mode $corner top ports: [dict size $model_ports]"
}
close $table

# largest difference each way, for each level, mode, corner, check and kind
dict for {key sides} $largest {
  foreach side {optimistic pessimistic} {
    lassign [dict get $sides $side] difference name model true judged optimistic pessimistic
    set limit [expr {$judged ? [format "allowed %.3f" [expr {$side eq "optimistic" ? $optimistic : $pessimistic}]] : "not judged"}]
    puts [format "%s %s %s %s %s largest %s %+.3f ns at %s (model %.3f, true %.3f), %s" {*}$key $side $difference \
      $name $model $true $limit]
  }
}
dict for {key count} $other_mode {
  puts "$key: $count checks with a path through the model only in the other mode, pessimistic and shown"
}

if {$failed} {
  exit 1
}
puts "pass model accuracy: [llength [lrange $argv 1 end]] sessions"
