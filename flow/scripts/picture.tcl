# ---------------------------------------------------------------------------
# picture.tcl : layout and congestion pictures, drawn by OpenROAD
# ---------------------------------------------------------------------------
source [file dirname [info script]]/../settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Supply nets hidden, so the cells show
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  $::env(PICTURE_PNG)

