source [file join [file dirname [info script]] common.tcl]

# ROWS AROUND MACROS
# Rows are cut back by the macro halo. A row piece narrower than TAP_ROW_MIN_WIDTH beside a
# macro would get no tap, so it is removed and the gap stays free of cells.
set halo [required_setting MACRO_HALO]
cut_rows -endcap_master [required_setting TAP_CELL_NAME] \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width [required_setting TAP_ROW_MIN_WIDTH]

# TAPS AND END CAPS
tapcell -distance [required_setting TAP_DISTANCE] \
  -tapcell_master [required_setting TAP_CELL_NAME] \
  -endcap_master [required_setting TAP_CELL_NAME] \
  -halo_width_x $halo -halo_width_y $halo
