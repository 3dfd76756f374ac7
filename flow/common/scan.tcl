# SCAN FLOP SWAP
# The kit's scan flop SDFH has the same QN output as DFFHQN and adds SE and SI.
# The masters differ in pins, so each flop is rebuilt under its own name with
# its nets, and SE goes to the scan enable port. No other sequential cell may
# remain, since every flop of a block goes on a chain.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  global_connect

  set plain [lmap inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master_name]} continue
    $inst getName
  }]
  if {[llength $plain]} {
    error "scan: [llength $plain] flops without a scan twin, such as [lindex $plain 0]"
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# CHAIN STITCHING
# After global placement the scan flops are cut into equal bands by height,
# one chain a band from south to north, and each band is walked as a snake
# over strips four rows high. A chain starts at its scan input and its last
# QN drives the scan output in place of the tie cell of the RTL.
proc scan_stitch_chains {chains in_port out_port} {
  set block [ord::get_db_block]
  set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set ordered [lsort -command [list scan_snake_order $strip] $band]

    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$chain\]"]
      $in_term connect $previous
    }
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    set out_term [$block findBTerm "$out_port\[$chain\]"]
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
    puts "scan: chain $chain has [llength $ordered] flops"
  }
}

proc scan_snake_order {strip a b} {
  set strip_a [expr {[lindex $a 2] / $strip}]
  set strip_b [expr {[lindex $b 2] / $strip}]
  if {$strip_a != $strip_b} {
    return [expr {$strip_a < $strip_b ? -1 : 1}]
  }
  set order [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
  expr {$strip_a % 2 ? -$order : $order}
}
