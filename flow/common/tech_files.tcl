# KIT
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_lib_dir [file join $kit_dir lib NLDM]
set kit_lef_dir [file join $kit_dir lef]
if {![info exists tech_dir]} {
  set tech_dir [file normalize [file join [file dirname [info script]] .. .. build tech]]
}

# THRESHOLD VOLTAGES
# The product has no SLVT mask, so only RVT and LVT are listed. The SLVT and
# SRAM-Vt libraries of the kit are never read by any step.
set tech_vts {RVT LVT}
set tech_vt_tags {RVT R LVT L}
set tech_barred_vts {SLVT SRAM}

# CORNERS
set tech_corners {SS TT FF}
set tech_corner_voltage {SS 0.63 TT 0.70 FF 0.77}
set tech_corner_temperature {SS 100 TT 0 FF 25}

# LEF
set tech_lef [file join $kit_lef_dir asap7_tech_1x_201209.lef]
set tech_cell_lefs {}
foreach vt $tech_vts {
  lappend tech_cell_lefs [file join $kit_lef_dir asap7sc7p5t_28_[dict get $tech_vt_tags $vt]_1x_220121a.lef]
}
set tech_macros {fakeram_256x64}
set tech_macro_lefs {}
foreach macro $tech_macros {
  lappend tech_macro_lefs [file join $kit_lef_dir $macro.lef]
}

# LIBERTY
# Kit file names by family, with the release date of each family.
set tech_lib_families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set tech_lib_sources [dict create]
foreach corner $tech_corners {
  set corner_sources {}
  foreach vt $tech_vts {
    dict for {family date} $tech_lib_families {
      set name asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib
      if {$family eq "SEQ"} {
        lappend corner_sources [file join $kit_lib_dir $name]
      } else {
        lappend corner_sources [file join $kit_lib_dir $name.gz]
      }
    }
  }
  dict set tech_lib_sources $corner $corner_sources
}

# The SRAM has a typical view only, which stands for every corner. It is read
# last, because the first Liberty sets the units (ps, fF).
set tech_macro_lib_sources {}
foreach macro $tech_macros {
  lappend tech_macro_lib_sources [file join $kit_lib_dir $macro.lib]
}

# Run-time copies, unpacked, under build/tech/lib
set tech_libs [dict create]
foreach corner $tech_corners {
  set corner_copies {}
  foreach source [concat [dict get $tech_lib_sources $corner] $tech_macro_lib_sources] {
    lappend corner_copies [file join $tech_dir lib [file rootname [file tail [string map {.gz ""} $source]]].lib]
  }
  dict set tech_libs $corner $corner_copies
}

# CELLS
set tech_site asap7sc7p5t
set tech_tap_cell TAPCELL_ASAP7_75t_R
set tech_tie_cells {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H}
set tech_fill_cells {}
foreach vt $tech_vts {
  set tag [dict get $tech_vt_tags $vt]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend tech_fill_cells ${cell}_ASAP7_75t_$tag
  }
}
set tech_scan_flop SDFHx1_ASAP7_75t_R
set tech_clock_gate ICGx1_ASAP7_75t_R

# DONT USE
# The xp and x1p sizes have poor pin access and crowd M2. DFFHQx4 and DFFLQx4
# have no scan twin, so every flop must come out as DFFHQN for the scan swap.
# The DC clock gates need about twice the enable setup of the plain ones
# (ICGx8DC 122 ps at SS), which late enables such as a queue write cannot give.
set tech_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*DC_*}

# Synthesis also keeps off scan flops, which the scan step swaps in.
set tech_synth_dont_use [concat $tech_dont_use {SDF*}]

# WIRES
set tech_rc_script [file join $kit_dir setRC.tcl]
set tech_tracks_script [file join $kit_dir openRoad make_tracks.tcl]
set tech_rcx_rules [file join $kit_dir rcx_patterns.rules]
