source $::env(FLOW_DIR)/open.tcl

# layout picture for the documents
# Supply straps and the top two layers would hide the cells, so only
# macros, placement regions, standard cells and pins are drawn.
save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Misc/Regions true} \
    $::env(IMAGE_FILE)
