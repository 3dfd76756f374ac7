# openroad -exit scripts/vt_report.tcl, with VT_DEF (a layout) and VT_REPORT
# (the table to write) set. Fails on any SLVT or SRAM-Vt instance.

source flow/common/tech_files.tcl

# Every Vt of the kit is read here, the barred ones too, so that a barred
# instance in the layout is found and counted rather than left unresolved.
set vt_classes {R RVT L LVT SL SLVT SRAM SRAM-Vt}
read_lef $tech_lef
foreach tag [dict keys $vt_classes] {
  read_lef [file join $kit_lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach lef $tech_macro_lefs {
  read_lef $lef
}
if {[info exists ::env(VT_EXTRA_LEFS)]} {
  foreach lef $::env(VT_EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(VT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set areas [dict create]
set physical [dict create]
foreach class [concat [dict values $vt_classes] macro] {
  dict set counts $class 0
  dict set physical $class 0
  dict set areas $class 0.0
}
set physical_masters [concat $tech_fill_cells [list $tech_tap_cell]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag] && [dict exists $vt_classes $tag]} {
    set class [dict get $vt_classes $tag]
  } else {
    error "vt report: [$inst getName] has master [$master getName] of no known class"
  }
  dict incr counts $class
  if {[$master getName] in $physical_masters} {
    dict incr physical $class
  }
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc write_table {report counts physical areas classes} {
  set cell_area 0.0
  foreach class $classes {
    if {$class ne "macro"} {
      set cell_area [expr {$cell_area + [dict get $areas $class]}]
    }
  }
  puts $report [format "%-10s %10s %10s %12s %8s" class instances fill_tap area_um2 "cells_%"]
  foreach class $classes {
    set share [expr {$class eq "macro" || $cell_area == 0 ? "-" : [format %.1f [expr {100.0 * [dict get $areas $class] / $cell_area}]]}]
    puts $report [format "%-10s %10d %10d %12.1f %8s" $class [dict get $counts $class] [dict get $physical $class] \
      [dict get $areas $class] $share]
  }
}

set classes [concat [dict values $vt_classes] macro]
set report [open $::env(VT_REPORT) w]
puts $report "Vt report of [$block getName] ([file tail $::env(VT_DEF)])"
puts $report ""
write_table $report $counts $physical $areas $classes

# WHOLE BLOCK
# VT_PARTITIONS pairs each hardened block's master with its own report. Each
# instance adds that report's rows, and its macros stand in for the block.
if {[info exists ::env(VT_PARTITIONS)]} {
  set block_counts $counts
  set block_physical $physical
  set block_areas $areas
  set names {}
  foreach {master partition_report} $::env(VT_PARTITIONS) {
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        incr copies
      }
    }
    if {$copies == 0} {
      error "vt report: no instance of $master in [$block getName]"
    }
    set partition_master [[ord::get_db] findMaster $master]
    set master_area [expr {double([$partition_master getWidth]) * [$partition_master getHeight] / $dbu / $dbu}]
    dict incr block_counts macro -$copies
    dict set block_areas macro [expr {[dict get $block_areas macro] - $copies * $master_area}]

    set rows {}
    set fh [open $partition_report]
    foreach line [split [read $fh] "\n"] {
      if {[regexp {^(\S+) +(\d+) +(\d+) +([0-9.]+) +(\S+)$} $line -> class count fill area share]
          && $class in $classes} {
        dict set rows $class [list $count $fill $area]
      }
    }
    close $fh
    foreach class $classes {
      if {![dict exists $rows $class]} {
        error "vt report: no $class row in $partition_report"
      }
      lassign [dict get $rows $class] count fill area
      dict incr block_counts $class [expr {$copies * $count}]
      dict incr block_physical $class [expr {$copies * $fill}]
      dict set block_areas $class [expr {[dict get $block_areas $class] + $copies * $area}]
    }
    lappend names "$copies $master"
  }
  puts $report ""
  puts $report "Whole block: [$block getName] with [join $names {, }]"
  puts $report ""
  write_table $report $block_counts $block_physical $block_areas $classes
  set counts $block_counts
}
close $report

set fh [open $::env(VT_REPORT)]
puts [read $fh]
close $fh

set barred [expr {[dict get $counts SLVT] + [dict get $counts SRAM-Vt]}]
if {$barred > 0} {
  puts "FAIL $barred instances of a barred Vt (SLVT or SRAM-Vt)"
  exit 1
}
puts "PASS no SLVT or SRAM-Vt instance"
exit 0
