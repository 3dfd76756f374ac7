# openroad -exit scripts/check_floorplan.tcl, with CHECK_SETUP (the block's
# setup.tcl), CHECK_START_DEF (the layout after the scan swap, before
# placement) and CHECK_DEF (the placed layout) set.

source flow/common/tech_files.tcl
source $::env(CHECK_SETUP)

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# FLOW SETTINGS
check {abs($core_utilization - 0.52) < 1e-9} "starting utilization is set to 52% ($core_utilization)"
check {$signal_layers eq "M2-M5"} "signals route on M2 to M5 ($signal_layers)"
check {$clock_layers in {M4-M5 M3-M5 M2-M5}} "the clock routes within M5 ($clock_layers)"
check {$pin_layer eq "M4"} "pins are on M4 ($pin_layer)"
check {$scan_chains == 4} "four scan chains are set ($scan_chains)"
check {$sram_halo_x > 0 && $sram_halo_y > 0} "the SRAMs have a keep-out ($sram_halo_x x $sram_halo_y um)"

read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}

# STARTING UTILIZATION
read_def $::env(CHECK_START_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start [expr {100.0 * $used / $core_area}]
check {abs($start - 52.0) <= 0.5} [format "cells and SRAMs fill %.1f%% of the core after the scan swap" $start]

# PLACED LAYOUT
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
check {[llength $srams] == 4} "four $sram_master instances ([llength $srams])"
set columns [lsort -unique [lmap inst $srams {[$inst getBBox] xMax}]]
check {[llength $columns] == 1 && [lindex $columns 0] == [$core xMax]} "the SRAMs stand in one column on the east edge of the core"
foreach inst $srams {
  check {[$inst getOrient] eq "R0"} "[$inst getName] is in R0 ([$inst getOrient])"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is fixed ([$inst getPlacementStatus])"
}
set by_height [lmap inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $srams] {$inst getName}]
check {$by_height eq [lsort -dictionary $by_height]} "bank 0 stands to the north ([join $by_height {, }])"

# KEEP-OUTS
set intruders 0
foreach sram $srams {
  set box [$sram getBBox]
  set x1 [expr {[$box xMin] - [ord::microns_to_dbu $sram_halo_x]}]
  set y1 [expr {[$box yMin] - [ord::microns_to_dbu $sram_halo_y]}]
  set x2 [expr {[$box xMax] + [ord::microns_to_dbu $sram_halo_x]}]
  set y2 [expr {[$box yMax] + [ord::microns_to_dbu $sram_halo_y]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell within the keep-out of an SRAM ($intruders)"

# PINS
set off_side {}
set off_layer {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] != [$die xMin]} {
        lappend off_side [$bterm getName]
      }
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend off_layer [$bterm getName]
      }
    }
  }
}
check {[llength $off_side] == 0} "every signal pin is on the west edge ([llength $off_side] off, [lrange $off_side 0 2])"
check {[llength $off_layer] == 0} "every signal pin is on $pin_layer ([llength $off_layer] off)"

# ROUTING LAYERS
set max_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        lappend high [$net getName]
      }
    }
  }
}
check {[llength $high] == 0} "the power grid stays on M5 and below"

# SCAN CHAINS
# A chain is traced from scan_in[k] through the SI and QN pins of each flop,
# across buffers and inverters that repair put in, to a scan output.
proc chain_next {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
check {$plain == 0} "no flop is left off scan ($plain plain flops)"

set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {1} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set end "a fork or break after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  check {$end eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] to $end through $length flops"
  incr on_chains $length
}
check {$on_chains == $flops} "every scan flop is on a chain ($on_chains of $flops)"

puts "floorplan check: $failures failures"
exit [expr {$failures > 0}]
