# A timing model as written gives the cells' area and no leakage. The hand-off model of a level gives the die's
# area, which the chip's floorplan takes, and the level's leakage at the session's corner, which is that of every
# cell of the level, a hardened block's by its own model.
proc liberty_power {source target} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [expr {[$die dx] / 1000.0 * [$die dy] / 1000.0}]
  set leakage [lindex [sta::design_power [sta::cmd_corner]] 2]
  if {![string is double -strict $leakage] || $leakage <= 0.0} {
    error "no leakage for [$block getName]: '$leakage'"
  }

  set file [open $source]
  set text [read $file]
  close $file
  if {![regexp {leakage_power_unit\s*:\s*1pW\s*;} $text]} {
    error "$source does not give leakage in pW"
  }
  set pattern [format {\n  cell \("?%s"?\) } [$block getName]]
  if {![regexp -indices $pattern $text cell]} {
    error "$source has no cell [$block getName]"
  }
  set cell [lindex $cell 0]
  set head [string range $text 0 [expr {$cell - 1}]]
  set body [string range $text $cell end]
  if {[regsub -all {area\s*:\s*[-0-9.eE+]+\s*;} $body {} ignored] != 1} {
    error "$source does not give the area of [$block getName] once"
  }
  if {[regexp {cell_leakage_power} $body]} {
    error "$source already gives a leakage"
  }
  set lines [format "area : %.3f;\n    cell_leakage_power : %.3f;" $area [expr {$leakage * 1e12}]]
  regsub {area\s*:\s*[-0-9.eE+]+\s*;} $body $lines body

  set file [open $target w]
  puts -nonewline $file "$head$body"
  close $file
  puts [format "%s: area %.3f um2, leakage %.3f uW" $target $area [expr {$leakage * 1e6}]]
}
