# Rows around the macros

# Every partition SRAM sits flush with the north or south core edge, so the
# 25 um vertical cut only lands on its pin side.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10
