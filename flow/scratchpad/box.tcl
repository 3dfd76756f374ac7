# Writes the black box of the partition from the ports of its abstract, so
# that synthesis of the top keeps each partition as one cell.

source flow/scratchpad/setup.tcl
source flow/common/tech_files.tcl
read_lef $tech_lef
read_lef [file join $abstract_dir bank_pair.lef]

set master [[ord::get_db] findMaster bank_pair]
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit + 1) : $bit + 1}]
    dict set buses $bus [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}

set box [open $partition_box w]
puts $box "(* blackbox *)"
puts $box "module bank_pair ([join [dict keys $buses] {, }]);"
dict for {name port} $buses {
  lassign $port direction width
  if {$width > 0} {
    puts $box "  $direction \[[expr {$width - 1}]:0\] $name;"
  } else {
    puts $box "  $direction $name;"
  }
}
puts $box "endmodule"
close $box
puts "box: [dict size $buses] ports of bank_pair written to $partition_box"
