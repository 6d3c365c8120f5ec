foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins; rails, straps and their vias hidden
save_image -width 1000 \
  -display_option {Layers/M2 false} -display_option {Layers/M4 false} -display_option {Layers/M5 false} \
  -display_option {Layers/V1 false} -display_option {Layers/V2 false} -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
  $::env(PICTURE_FILE)
