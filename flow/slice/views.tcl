source flow/slice/settings.tcl
read_db $::env(RESULTS)/5_route.odb
source flow/libraries.tcl

# the block's arcs must not carry the slow library's input driver, so its lines are left out
set file [open $::env(SDC)]
set lines [lsearch -all -inline -not -glob [split [read $file] "\n"] {*set_driving_cell*}]
close $file
set sdc $::env(RESULTS)/views.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/views_$corner.spef
read_spef $::env(RESULTS)/views_$corner.spef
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

  # the through band holds nothing on Metal4 and Metal5 but the grid, so there the abstract gives the grid's
  # shapes alone, and the top's nets cross over them
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set through_bottom [expr {[$die yMax] - round($through_band * 1000)}]
  foreach layer {Metal4 Metal5} {
    set rectangles [list [format "RECT  0 0 %.3f %.3f ;" [expr {[$die xMax] / 1000.0}] [expr {$through_bottom / 1000.0}]]]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
          set boxes [list $shape]
          if {[$shape isVia]} {
            set boxes [$shape getViaBoxes]
          }
          foreach box $boxes {
            if {[[$box getTechLayer] getName] eq $layer && [$box yMax] > $through_bottom} {
              lappend rectangles [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / 1000.0}] \
                [expr {max([$box yMin], $through_bottom) / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
            }
          }
        }
      }
    }
    set replacement "LAYER $layer ;\n     [join [lsort -unique $rectangles] "\n     "]\n"
    if {![regsub "LAYER $layer ;\\s+RECT\[^;\]+;\\s+" $obstructions $replacement obstructions]} {
      error "no $layer obstruction in $lef"
    }
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$split - 1}]]$obstructions"
  close $file
}
