# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL ROWS AND MESH
# Rails on M1 and M2 feed M5 straps in the strips and channels. The mesh is
# M8 across and M9 up, and its M9 straps are the block's supply pins. M6 and
# M7 carry no supply, because the spine needs them over the partitions.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stacks from M5 through M6 and M7 keep their cuts 78 nm apart, and those
# from M8 to M9 114 nm, because the default via arrays break the deck's V6 and
# V8 spacing. Each stack from M5 to M8 is held to four rows of cuts, as over
# the partitions: as tall as the 1.6 um M8 strap, its M6 and M7 pads broke the
# deck's M6 width (M6.W.2) and V7 enclosure (V7.M7.EN.1) rules at the straps'
# crossings in the strips and channels (the top's second sign-off).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partitions' M5 straps are their supply pins; the mesh joins them from M8.
# Each stack through M6 and M7 is held to four rows of cuts. A stack as tall
# as the M8 strap (1.6 um) cut 25 M6 tracks at every strap crossing, which left
# the global router no M6 capacity at the first column's west edge.
define_pdn_grid -name partition -macro -cells {bank_pair} -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen

# PARTITION STACKS
# Every stack on a partition strap must be as tall as the M8 strap, but where
# the strap runs past the partition's edge. A shorter one means the
# partition's supply pin pieces are cut under a strap of their own net, and
# the grid then differs from the one on whole straps.
set m8_strap_height 1.6
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bank_pair"} {
    lappend partition_boxes [$inst getBBox]
  }
}
set partition_stacks 0
set short_stacks 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M7"} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $partition_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          incr partition_stacks
          set at_edge [expr {[$sbox yMin] <= [$box yMin] || [$sbox yMax] >= [$box yMax]}]
          if {!$at_edge && [$sbox yMax] - [$sbox yMin] < round($m8_strap_height * $dbu_per_um)} {
            incr short_stacks
          }
          break
        }
      }
    }
  }
}
if {$short_stacks > 0 || $partition_stacks == 0} {
  error "pdn: $short_stacks of $partition_stacks partition stacks are shorter than the M8 strap"
}
puts "pdn: $partition_stacks partition stacks, each as tall as the M8 strap or the partition's edge"
