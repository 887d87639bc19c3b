source flow/slice/settings.tcl
read_db $::env(RESULTS)/5_route.odb
source flow/libraries.tcl

# The model carries both modes' arcs, since the top's sign-off reads one view a corner in func and in shift. The
# constraints hold scan_en and scan_mode only in those two modes, so any other mode leaves them free. The slow
# library's input driver is left out of the block's arcs.
set ::env(TIMING_MODE) both
set file [open $::env(SDC)]
set lines [lsearch -all -inline -not -glob [split [read $file] "\n"] {*set_driving_cell*}]
close $file
set sdc $::env(RESULTS)/views_$corner.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc

# this corner's parasitics as sign-off extracts them
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design}_$corner $::env(RESULTS)/${design}_$corner.lib

# the shift arcs must be there: scan_en, which func holds at 0, sets up the scan flip-flops
set file [open $::env(RESULTS)/${design}_$corner.lib]
set text [read $file]
close $file
if {![regexp {pin\("scan_en"\) \{[^\}]*timing\(\)} $text]} {
  error "the model of $corner has no arc at scan_en"
}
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
  # shapes alone, and the top's nets cross over them; elsewhere each layer is blocked in horizontal slabs
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach {layer open} [through_band $block] {
    set edges [list [$die yMin] [$die yMax]]
    foreach box $open {
      lappend edges [lindex $box 1] [lindex $box 3]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
      set x [$die xMin]
      foreach box [lsort -integer -index 0 $open] {
        lassign $box u1 v1 u2 v2
        if {$v1 <= $y1 && $v2 >= $y2} {
          if {$u1 > $x} {
            lappend rectangles [list $x $y1 $u1 $y2]
          }
          set x [expr {max($x, $u2)}]
        }
      }
      if {$x < [$die xMax]} {
        lappend rectangles [list $x $y1 [$die xMax] $y2]
      }
    }
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
          set boxes [list $shape]
          if {[$shape isVia]} {
            set boxes [$shape getViaBoxes]
          }
          foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $layer} {
              continue
            }
            foreach area $open {
              lassign $area u1 v1 u2 v2
              if {[$box xMax] > $u1 && [$box xMin] < $u2 && [$box yMax] > $v1 && [$box yMin] < $v2} {
                lappend rectangles [list [expr {max([$box xMin], $u1)}] [expr {max([$box yMin], $v1)}] \
                  [expr {min([$box xMax], $u2)}] [expr {min([$box yMax], $v2)}]]
              }
            }
          }
        }
      }
    }
    set lines [lmap rectangle [lsort -unique $rectangles] {
      format "RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rectangle {expr {$value / 1000.0}}]
    }]
    set replacement "LAYER $layer ;\n     [join $lines "\n     "]\n"
    if {![regsub "LAYER $layer ;\\s+RECT\[^;\]+;\\s+" $obstructions $replacement obstructions]} {
      error "no $layer obstruction in $lef"
    }
  }

  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$split - 1}]]$obstructions"
  close $file
}
