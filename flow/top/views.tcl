source flow/top/settings.tcl
read_db $::env(RESULTS)/5_route.odb
source flow/libraries.tcl

# The model carries both modes' arcs, since chip timing reads one model a corner in func and in shift. The
# constraints hold scan_en and scan_mode, and make the chains false paths, only in those two modes, so any other
# mode leaves them free. The slow library's input driver is left out of the model's arcs.
set ::env(TIMING_MODE) both
set file [open $::env(SDC)]
set lines [lsearch -all -inline -not -glob [split [read $file] "\n"] {*set_driving_cell*}]
close $file
set sdc $::env(WORK)/views_$corner.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc

# this corner's parasitics of the routed top, the slices' own timing inside their views
read_spef $::env(SPEF)
set lib $::env(OUT)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib

# the shift arcs must be there: scan_en, which func holds at 0, sets up the scan flip-flops
set file [open $lib]
set text [read $file]
close $file
if {![regexp {pin\("scan_en"\) \{[^\}]*timing\(\)} $text]} {
  error "the model of $corner has no arc at scan_en"
}

# the die's area and the top's leakage, with the slices' leakage from their own models
source flow/liberty_power.tcl
liberty_power $lib $lib

if {$corner eq "slow"} {
  set lef $::env(OUT)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # TopMetal2 is blocked over the whole die but for the supply taps along the north edge, which the chip's
  # straps must reach
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $boxes] != 2 * $taps} {
    error "expected [expr {2 * $taps}] supply taps on $supply_pin_layer, found [llength $boxes]"
  }
  set band_bottom [lindex [lsort -integer -index 1 $boxes] 0 1]
  foreach tap $boxes {
    if {[lindex $tap 1] != $band_bottom || [lindex $tap 3] != [$die yMax]} {
      error "supply tap $tap does not reach the north edge from [expr {$band_bottom / 1000.0}] um"
    }
  }
  set rectangles [list [list [$die xMin] [$die yMin] [$die xMax] $band_bottom]]
  set x [$die xMin]
  foreach tap [lsort -integer -index 0 $boxes] {
    if {[lindex $tap 0] > $x} {
      lappend rectangles [list $x $band_bottom [lindex $tap 0] [$die yMax]]
    }
    set x [lindex $tap 2]
  }
  if {$x < [$die xMax]} {
    lappend rectangles [list $x $band_bottom [$die xMax] [$die yMax]]
  }
  set lines [lmap rectangle $rectangles {
    format "RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rectangle {expr {$value / 1000.0}}]
  }]

  set file [open $lef]
  set text [read $file]
  close $file
  set split [string first "  OBS" $text]
  set obstructions [string range $text $split end]
  set replacement "LAYER $supply_pin_layer ;\n     [join $lines "\n     "]"
  if {![regsub "LAYER $supply_pin_layer ;\\s+RECT\[^;\]+;" $obstructions $replacement obstructions]} {
    error "no $supply_pin_layer obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$split - 1}]]$obstructions"
  close $file
}
