# The slice's view with the clock-to-output arcs of one pin made 0.5 ns faster, which the check must find
# optimistic in setup at every slice.
lassign $argv source target
set pin bist_res_valid
set faster 0.5

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set inside 0
set depth 0
set table 0
set changed 0
set out {}
foreach line $lines {
  if {!$inside && [string match "*pin(\"$pin\") \{*" $line]} {
    set inside 1
    set depth 0
  }
  if {$inside} {
    if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      set table 1
    }
    if {$table && [regexp {^(\s*(?:values\()?")([^"]+)(".*)$} $line -> head values tail]} {
      set values [lmap value [split $values ,] {format %.5f [expr {$value - $faster}]}]
      set line "$head[join $values ,]$tail"
      incr changed
    }
    if {$table && [string match "*\}*" $line]} {
      set table 0
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set inside 0
    }
  }
  lappend out $line
}
if {!$changed} {
  error "no delay table of $pin in $source"
}
set file [open $target w]
puts -nonewline $file [join $out "\n"]
close $file
puts "$changed table rows of $pin made $faster ns faster"
