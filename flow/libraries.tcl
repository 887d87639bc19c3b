set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
# a stage that repairs hold sets corners before it sources this file, and gets one scene a corner
if {![info exists corners]} {
  set corners [list $corner]
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# the platform's views, which sign-off reads too; physical ones unless a database brought them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/$sram.lef
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
}

# timing views
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scene $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  read_liberty {*}$scene $platform/lib/${sram}_[dict get $sram_corners $corner].lib
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty {*}$scene [string map [list CORNER $corner] $lib]
    }
  }
}
set corner [lindex $corners 0]

# extracted parasitics as sign-off reads them: the kit's rules, and at the slow and fast corners every capacitance
# 12% above and below the nominal extraction, the resistance unchanged
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
proc corner_parasitics {nominal} {
  global corners
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach corner $corners {
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled]} {
      error "no capacitance unit in $nominal"
    }
    set spef [file rootname $nominal]_$corner.spef
    set file [open $spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef
  }
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# a hook may add the router's own options to some commands
proc router_options {command} {
  return {}
}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
