# ============================================================================
# picture.tcl : small picture of a layout from its DEF
# ============================================================================
# Usage: openroad -exit picture.tcl, with DEF_FILE, IMAGE_FILE and IMAGE_WIDTH set

source [file join [file dirname [info script]] config.tcl]

foreach lef $lef_files { read_lef $lef }
read_def $::env(DEF_FILE)

# Supply wiring and taps hide the cells at this scale, and the detailed
# view draws cells smaller than a pixel.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option [list "Misc/Detailed view" true] \
  $::env(IMAGE_FILE)
