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
# The second stage of a synchronizer follows its first stage in the chain, so
# that the first stage feeds nothing but the second.
proc scan_stitch_chains {chains in_port out_port} {
  set block [ord::get_db_block]
  set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set flops {}
  set second_stages {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match *.stage2* $name]} {
      dict set second_stages $name $inst
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set per_band [expr {int(ceil(double([llength $flops]) / $chains))}]

  set order {}
  for {set band 0} {$band < $chains} {incr band} {
    set members [lrange $flops [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    foreach flop [lsort -command [list scan_snake_order $strip] $members] {
      set inst [lindex $flop 0]
      lappend order $inst
      set twin [string map {.stage1 .stage2} [$inst getName]]
      if {[string match *.stage1* [$inst getName]] && [dict exists $second_stages $twin]} {
        lappend order [dict get $second_stages $twin]
        dict unset second_stages $twin
      }
    }
  }
  if {[dict size $second_stages]} {
    error "scan: second stages without a first stage: [dict keys $second_stages]"
  }

  set per_chain [expr {int(ceil(double([llength $order]) / $chains))}]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {min($start + $per_chain, [llength $order])}]
    if {$end < [llength $order] && [string match *.stage2* [[lindex $order $end] getName]]} {
      incr end
    }
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end

    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$chain\]"]
      $in_term connect $previous
    }
    foreach inst $members {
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
    puts "scan: chain $chain has [llength $members] flops"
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
