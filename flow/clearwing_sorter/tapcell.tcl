# The kit has no tap or end cells, so rows are only cut. Rows end at the
# partitions, and the short pieces left in the channels go too, so that the
# channels carry neither cells nor rails.
cut_rows -row_min_width [expr {2 * $::env(CW_CHANNEL)}]
