# Usage: openroad -exit picture.tcl, with PICTURE_DEF and PICTURE_PNG set
# (absolute paths) and PICTURE_RESOLUTION in um a pixel (0.25 unless set).
# The layout tool's database is read back from its DEF.

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $project_root flow common tech_files.tcl]

read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_lef [file join $project_root build bank_pair views bank_pair.lef]
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, partitions and pins, with the supply nets left out so that the
# strips and channels show. Without a resolution the offscreen image is too
# large to be written.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
