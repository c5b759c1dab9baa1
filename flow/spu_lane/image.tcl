# Lane layout picture

read_db $::env(LANE_INPUT)

# Draw at 0.1 um a pixel without the supply straps, so that the cells and macros show
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LANE_RESULT)
