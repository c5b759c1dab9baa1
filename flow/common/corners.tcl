# Timing corners

# Load every corner, cell views first so that the session works in ps and fF
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
