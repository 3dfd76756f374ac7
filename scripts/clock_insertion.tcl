set level $::env(CLOCK_LEVEL)
set insertion_corner $::env(CLOCK_CORNER)
set rows_name $::env(CLOCK_ROWS)

# LOAD
if {$level eq "partition"} {
  source flow/common/tech_files.tcl
  foreach name {CLOCK_PARTITION_DB CLOCK_PARTITION_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      puts "FAIL $name: missing file"
      exit 1
    }
  }
  read_db $::env(CLOCK_PARTITION_DB)
  suppress_message STA 1212
  foreach lib [dict get $tech_libs $insertion_corner] {
    read_liberty $lib
  }
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc constraints/bank_pair.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(CLOCK_PARTITION_SPEF)
} elseif {$level eq "flat"} {
  source scripts/flat_load.tcl
} else {
  puts "FAIL unknown level $level"
  exit 1
}

# ARRIVALS
# Late rising arrival at each clock pin, with the SDC's derates.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      puts "FAIL no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend values $arrival
  }
  if {[llength $values] == 0} {
    puts "FAIL no clock pins in a group"
    exit 1
  }
  return $values
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set rows {}
proc add_row {clock group values} {
  global rows insertion_corner level
  lassign [summary $values] count low mean high
  lappend rows [format "%-6s %-9s %-8s %-26s %7d %7.1f %7.1f %7.1f" $insertion_corner $level $clock $group $count $low $mean $high]
}

# The SRAM's Liberty makes it a register, so it is taken out here and kept
# as a group of its own.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_clock_pins {} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    lappend pins [get_pins [get_full_name $cell]/clk]
  }
  return $pins
}

# GROUPS
if {$level eq "partition"} {
  add_row clk registers [arrivals [register_clock_pins clk]]
  add_row clk "SRAM clock pins" [arrivals [sram_clock_pins]]
} else {
  foreach clock {clk ring_clk} {
    set top_pins {}
    set partition_pins {}
    foreach pin [register_clock_pins $clock] {
      if {[string match u_part_* [get_full_name $pin]]} {
        lappend partition_pins $pin
      } else {
        lappend top_pins $pin
      }
    }
    set top_values [arrivals $top_pins]
    add_row $clock "top registers" $top_values
    if {$clock eq "clk"} {
      set partition_values [arrivals $partition_pins]
      add_row $clock "partition registers" $partition_values
      add_row $clock "partition SRAM clock pins" [arrivals [sram_clock_pins]]
      lassign [summary $top_values] count top_low top_mean top_high
      lassign [summary $partition_values] count partition_low partition_mean partition_high
      lappend rows [format "%-6s %-9s %-8s %-26s %7s %7.1f %7.1f %7.1f" $insertion_corner $level $clock \
        "partitions minus top" "" [expr {$partition_low - $top_low}] [expr {$partition_mean - $top_mean}] \
        [expr {$partition_high - $top_high}]]
    }
  }
}

set file [open $rows_name w]
puts $file [join $rows "\n"]
close $file
puts [join $rows "\n"]
