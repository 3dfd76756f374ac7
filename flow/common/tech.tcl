source [file join [file dirname [info script]] tech_files.tcl]

# LEF
# A stage that starts from a saved database has its LEF already.
if {[llength [[ord::get_db] getLibs]] == 0} {
  read_lef $tech_lef
  foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
    read_lef $lef
  }
}

# LIBERTY
# The kit's Liberty has timing groups on output pins that the timer passes over
# (STA-1212), hundreds of lines a file.
suppress_message STA 1212

# A stage times at SS unless it sets tech_stage_corners before sourcing this
# file. With several corners each gets its own scene.
if {![info exists tech_stage_corners]} {
  set tech_stage_corners {SS}
}
if {[llength $tech_stage_corners] == 1} {
  foreach lib [dict get $tech_libs [lindex $tech_stage_corners 0]] {
    read_liberty $lib
  }
} else {
  define_corners {*}$tech_stage_corners
  foreach corner $tech_stage_corners {
    foreach lib [dict get $tech_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}
