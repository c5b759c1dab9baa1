# Layout picture of a back-end stage

read_db $::env(TOP_INPUT)

# Draw at 0.25 um a pixel, so that single cells show, without the supply straps
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(TOP_RESULT)
