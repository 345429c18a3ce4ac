source $::env(FLOW_DIR)/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply straps and routing tracks would hide the cells at this size.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_FILE)
