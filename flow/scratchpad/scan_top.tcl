# The reset synchronizers' flops have no scan twin and stay off the chains:
# two flops in each of the synchronizers below.
set scan_unswapped_synchronizers {u_rst_sync u_sched_rst_sync u_ring_rst_sync}

proc scan_check_unswapped {} {
  set block [ord::get_db_block]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left [$inst getName]
    }
  }
  set expected {}
  foreach synchronizer $::scan_unswapped_synchronizers {
    set stages [lsearch -all -inline -glob $left "$synchronizer.stage*"]
    if {[llength $stages] != 2} {
      error "scan: synchronizer $synchronizer has [llength $stages] unswapped flops, not 2"
    }
    lappend expected {*}$stages
  }
  if {[lsort $left] ne [lsort $expected]} {
    error "scan: flops left unswapped: [lsort $left]"
  }
  if {$swapped == 0} {
    error "scan: no flop was swapped"
  }
  puts "scan: $swapped flops swapped, [llength $left] synchronizer flops kept off the chains"
}

# CHAIN STITCHING
# The ring registers run on ring_clk in func and on clk only in shift, so a
# chain never steps between the two domains: the clk flops are cut into equal
# bands by height, one chain a band from south to north, each walked as a
# snake over strips four rows high, and the ring domain's flops are a chain
# of their own at the east strip. The second stage of a synchronizer follows
# its first stage, so that the first stage feeds nothing but the second.
proc scan_stitch_top {chains in_port out_port} {
  set block [ord::get_db_block]
  set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set ring_net [[[$block findInst u_ring_clock_mux.u_mux] findITerm Y] getNet]

  set clk_flops {}
  set ring_flops {}
  set second_stages {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match *.stage2* [$inst getName]]} {
      dict set second_stages [$inst getName] $inst
      continue
    }
    lassign [$inst getLocation] x y
    if {[scan_clock_root [[$inst findITerm CLK] getNet]] eq $ring_net} {
      lappend ring_flops [list $inst $x $y]
    } else {
      lappend clk_flops [list $inst $x $y]
    }
  }

  set clk_chains [expr {$chains - 1}]
  set clk_flops [lsort -integer -index 2 $clk_flops]
  set per_chain [expr {int(ceil(double([llength $clk_flops]) / $clk_chains))}]
  set orders {}
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set band [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend orders [lsort -command [list scan_snake_order $strip] $band]
  }
  lappend orders [lsort -command [list scan_snake_order $strip] [lsort -integer -index 2 $ring_flops]]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered {}
    foreach flop [lindex $orders $chain] {
      set inst [lindex $flop 0]
      lappend ordered $inst
      set twin [string map {.stage1 .stage2} [$inst getName]]
      if {[string match *.stage1* [$inst getName]] && [dict exists $second_stages $twin]} {
        lappend ordered [dict get $second_stages $twin]
        dict unset second_stages $twin
      }
    }
    scan_connect_chain $block $ordered "$in_port\[$chain\]" "$out_port\[$chain\]"
    puts "scan: chain $chain has [llength $ordered] flops, last [[lindex $ordered end] getName]"
  }
  if {[dict size $second_stages]} {
    error "scan: second stages without a first stage: [dict keys $second_stages]"
  }
}

# Before the clock tree, a flop's clock net is either a root or is driven by
# a buffer; the root is found by walking back through buffers.
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc scan_connect_chain {block ordered in_name out_name} {
  set in_term [$block findBTerm $in_name]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    $in_term connect $previous
  }
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties the scan output low; the tie cell goes once it has no load.
  set out_term [$block findBTerm $out_name]
  set tied [$out_term getNet]
  $out_term disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $out_term connect $previous
}
