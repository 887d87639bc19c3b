source flow/slice/settings.tcl
read_db $::env(RESULTS)/3_place.odb
source flow/libraries.tcl

# the block's arcs must not carry the slow library's input driver, so its lines are left out
set file [open $::env(SDC)]
set lines [lsearch -all -inline -not -glob [split [read $file] "\n"] {*set_driving_cell*}]
close $file
set sdc $::env(RESULTS)/views.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
read_sdc $sdc

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $::env(RESULTS)/${design}_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(RESULTS)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # the band along the north edge holds nothing on TopMetal1 but the supply pins, so the abstract
  # leaves it open there, and the top's straps reach down between the pins
  set file [open $lef]
  set text [read $file]
  close $file
  set split [string first "  OBS" $text]
  set band_bottom [expr {[[[ord::get_db_block] getDieArea] yMax] / 1000.0 - $pin_band}]
  set obstructions [string range $text $split end]
  if {![regsub {(LAYER TopMetal1 ;\s+RECT\s+\S+\s+\S+\s+\S+\s+)\S+} $obstructions "\\1$band_bottom" obstructions]} {
    error "no TopMetal1 obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$split - 1}]]$obstructions"
  close $file
}
