# ============================================================================
# layout_image.tcl
# Picture of a routed DEF
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps on M7 to M9 would cover the whole core, so the picture
# shows the cells, macros and signal routing under them.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
