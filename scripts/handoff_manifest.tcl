set manifest [lindex $argv 0]
set views [lrange $argv 1 end]
if {$manifest eq "" || ![llength $views]} {
  puts stderr "usage: tclsh scripts/handoff_manifest.tcl MANIFEST STAGE:FILE ..."
  exit 2
}

set faults 0
proc fault {kind text} {
  global faults
  puts "FAIL $kind $text"
  incr faults
}

# installations that the constraints must not point into
set installations {/opt/}
foreach name {FLOW_HOME PDK_ROOT} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend installations [file normalize $::env($name)]
  }
}

set rows {}
set listed {}
foreach view $views {
  if {![regexp {^([^:]+):(.+)$} $view -> stage path]} {
    fault unreadable $view
    continue
  }
  dict set listed [file normalize $path] 1
  if {![file isfile $path]} {
    fault missing $path
    continue
  }
  if {[file size $path] == 0} {
    fault empty $path
    continue
  }

  # constraints must stand alone
  if {[file extension $path] eq ".sdc"} {
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {[regexp {\msource\s} $line]} {
        fault sourced "$path:$number"
      }
      foreach installation $installations {
        if {[string first $installation $line] >= 0} {
          fault installation "$path:$number $installation"
        }
      }
    }
    close $file
  }

  lappend rows [list $path [file size $path] [lindex [exec sha256sum $path] 0] $stage]
}

# a file beside the views that no stage made
foreach folder [lsort -unique [lmap view $views {file dirname [lindex [split $view :] end]}]] {
  foreach path [lsort [glob -nocomplain -types f -directory $folder *]] {
    if {![dict exists $listed [file normalize $path]]} {
      fault unlisted $path
    }
  }
}

set commit [exec git rev-parse HEAD]
set tree [expr {[exec git status --porcelain] eq "" ? "clean" : "dirty"}]

# the manifest is written only when nothing failed
if {$faults} {
  puts "handoff: $faults faults in [llength $views] views"
  exit 1
}

set base [file normalize [file dirname $manifest]]
set file [open $manifest w]
puts $file [join {file bytes sha256 stage commit tree} "\t"]
set lines [lmap row $rows {
  lassign $row path size sum stage
  list [string range [file normalize $path] [string length $base/] end] $size $sum $stage $commit $tree
}]
foreach line [lsort -index 0 $lines] {
  puts $file [join $line "\t"]
}
close $file
puts "handoff: [llength $rows] views at $commit ($tree) in $manifest"
