# ============================================================================
# layout_image.tcl
# Picture of a routed DEF
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 0.1 $::env(IMAGE_OUT)
