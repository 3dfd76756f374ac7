source flow/bank_pair/setup.tcl
set view_corner $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
file mkdir $view_dir

# LOAD
# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
read_db [file join $build_dir 6_final.odb]
set tech_stage_corners [list $view_corner]
source flow/common/tech.tcl

# CONSTRAINTS
# The timing model counts an input's driving cell into every arc from that
# input, about 25 ps, so the views are written from a copy of the SDC without
# set_driving_cell. scan_en stays free, so the scan inputs keep their checks.
set view_sdc [file join $view_dir bank_pair_$view_corner.sdc]
set source [open $sdc_file r]
set copy [open $view_sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
source flow/common/tech_design.tcl
set_propagated_clock [all_clocks]
read_spef [file join $build_dir 6_final.spef]

# TIMING VIEW
write_timing_model -library_name bank_pair_$view_corner -cell_name bank_pair \
  [file join $view_dir bank_pair_$view_corner.lib]
puts [format "views: %s setup %.1f ps, hold %.1f ps" $view_corner [worst_slack -max] [worst_slack -min]]

# ABSTRACT
# Written from the slow session. M1 to M5 are closed over the outline, so the
# top crosses a partition on M6 and M7 alone.
if {$view_corner eq "SS"} {
  set abstract [file join $view_dir bank_pair.lef]
  write_abstract_lef -bloat_occupied_layers $abstract

  # SUPPLY PIN PIECES
  # Sign-off feeds a hardened block's current at the centre of each supply
  # pin shape, so a whole strap would take all of its current at mid-height.
  # Each strap is written as pieces of eight rows instead, as its rails feed
  # it. The cuts lie off the top's M8 straps of the same net, so that the top
  # makes the same vias as on a whole strap; its grid checks that.
  set supply_piece 2.16
  set supply_cuts [dict create VDD 0.92 VSS 1.94]
  set source [open $abstract r]
  set lines [split [read $source] "\n"]
  close $source
  set pieces {}
  set pin ""
  set straps 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[dict exists $supply_cuts $pin]
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $y1 - $y0 > 2 * $supply_piece} {
      set cut [dict get $supply_cuts $pin]
      set bottom $y0
      while {$bottom < $y1} {
        set top [expr {$cut + $supply_piece * (floor(($bottom - $cut) / $supply_piece + 1e-6) + 1)}]
        set top [expr {min($top, $y1)}]
        lappend pieces [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $bottom $x1 $top]
        set bottom $top
      }
      incr straps
      continue
    }
    lappend pieces $line
  }
  set target [open $abstract w]
  puts -nonewline $target [join $pieces "\n"]
  close $target
  puts "views: $straps supply straps written as pieces of $supply_piece um"
}
