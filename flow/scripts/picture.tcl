source [file join [file dirname [info script]] common.tcl]

# LAYOUT
read_lef [required_setting TECH_LEF]
read_lef [required_setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def [required_setting PICTURE_DEF]

# VIEW
# Cells and macros without the supply grid, about 800 pixels along the longer side, small enough for
# the documents. The cells of each entry of PICTURE_GROUPS (instance name patterns) are drawn in a
# colour of their own.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([to_um [$die dx]], [to_um [$die dy]]) / 800.0}]
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
set colour 0
foreach patterns [setting PICTURE_GROUPS] {
  foreach pattern $patterns {
    append view "select -type Inst -name {$pattern} -highlight $colour\n"
  }
  incr colour
}
append view "gui::fit\n"
append view "save_image -resolution $resolution [required_setting PICTURE_FILE]\n"
gui::show $view false
