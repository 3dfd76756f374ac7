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
# that the first stage feeds nothing but the second. A flop named by head
# starts the first chain wherever it stands, so that the clock of that
# chain's scan input does not depend on placement.
proc scan_stitch_chains {chains in_port out_port {head ""}} {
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
  if {$head ne ""} {
    set index [lsearch -glob [lmap inst $order {$inst getName}] $head]
    if {$index < 0} {
      error "scan: no flop $head to start the first chain"
    }
    set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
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

# CHAIN ORDER BY CLOCK LEAF
# After the clock tree each chain keeps its flops and its ends, but flops on
# one leaf net of the tree are brought together, in the order in which the
# chain first meets each leaf. Neighbours on one leaf see no skew, so shift
# needs hold buffers only where the chain passes from one leaf to the next. A
# synchronizer's second stage stays behind its first.
proc scan_reorder_by_clock {chains in_port out_port} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [scan_chain_members [[$block findBTerm "$in_port\[$chain\]"] getNet] $out_port]
    set head_net [[[lindex $members 0] findITerm SI] getNet]

    set groups [dict create]
    set follower [dict create]
    foreach inst $members {
      set name [$inst getName]
      if {[string match *.stage2* $name]} {
        dict set follower [string map {.stage2 .stage1} $name] $inst
        continue
      }
      dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set order {}
    foreach inst [concat {*}[dict values $groups]] {
      lappend order $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend order [dict get $follower [$inst getName]]
      }
    }

    set previous $head_net
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set out_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set out_term [$block findBTerm "$out_port\[$chain\]"]
      $out_term disconnect
      $out_term connect $previous
    } else {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $previous
    }
    puts "scan: chain $chain reordered over [dict size $groups] clock leaves"
  }
}

# Flops of a chain in order, from the net of its scan input, across the
# buffers and inverters that repair put on the way.
proc scan_chain_members {net out_port} {
  set members {}
  while {1} {
    set next [scan_chain_next $net $out_port]
    if {$next eq "port"} {
      return $members
    }
    if {$next eq ""} {
      error "scan: chain breaks after [llength $members] flops"
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
}

proc scan_chain_next {net out_port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match $out_port* [$bterm getName]]} {
        return port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}
