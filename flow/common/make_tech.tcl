#!/usr/bin/env tclsh
# Writes the run-time copies of the kit's Liberty under build/tech.

source [file join [file dirname [info script]] tech_files.tcl]

file mkdir [file join $tech_dir lib]

foreach corner $tech_corners {
  set corner_sources [concat [dict get $tech_lib_sources $corner] $tech_macro_lib_sources]
  foreach source $corner_sources copy [dict get $tech_libs $corner] {
    foreach vt $tech_barred_vts {
      if {[string match *_${vt}_* [file tail $source]]} {
        error "barred threshold voltage $vt in $source"
      }
    }
    if {![file exists $source]} {
      error "missing kit file $source"
    }
    set in [open $source rb]
    if {[file extension $source] eq ".gz"} {
      zlib push gunzip $in
    }
    set out [open $copy.tmp wb]
    fcopy $in $out
    close $in
    close $out
    file rename -force $copy.tmp $copy
  }
}

# MANIFEST
set manifest [open [file join $tech_dir manifest.txt] w]
foreach corner $tech_corners {
  foreach copy [dict get $tech_libs $corner] {
    puts $manifest "$corner $copy"
  }
}
foreach lef [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs] {
  puts $manifest "LEF $lef"
}
close $manifest
puts "tech: [llength $tech_corners] corners, Vts $tech_vts, written to $tech_dir"
