# Outline of both levels (um)

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# The x of an M5 track nearest to a value: macro pins must lie on M5 and M4
# tracks, or the router has to reach them off the grid.
proc on_m5_track {x} {
    expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}
}
set site_width 0.054
set row_height 0.27

# Standard cells of each level, taps included, in um2 as the scan-swapped
# database has them (the lane's and the top's 3_scan_swap stage).
set lane_cell_area 9161.8
set top_cell_area 8425.5

set bank_width 8.36
set bank_height 33.6
set buffer_width 33.25
set buffer_height 46.8

# The die is a 2.5:1 rectangle that the standard cells and all 36 SRAMs fill to
# 63%.
set content [expr {4 * ($lane_cell_area + 8 * $bank_width * $bank_height) + $top_cell_area + 4 * $buffer_width * $buffer_height}]
set core_area [expr {$content / 0.63}]
set top_width [snap [expr {sqrt(2.5 * $core_area)}] $site_width]
set top_height [snap [expr {$top_width / 2.5}] $row_height]

# The north band holds the staging buffers upright, with a halo above and below
# and a strip of logic under them, through which the horizontal buses pass on
# M2 and M4 where the buffers block those layers. Strips of 5.4, 10.8, 16.2 and
# 21.6 um left 144,000, 61,000, 10,500 and 300 tracks of overflow in the top's
# first global route, while the lanes routed without overflow in each, up to
# 84% full.
set macro_halo 1.35
set band_strip [expr {80 * $row_height}]
set band_height [snap [expr {$buffer_height + 2 * $macro_halo + $band_strip}] $row_height]

# Lanes stand in a row along the south. A strip of top rows under them takes the
# buffers to their south pins, and the channels between them hold repeaters and
# lockup latches only.
set lane_south_gap [expr {10 * $row_height}]
set lane_edge_gap [expr {50 * $site_width}]
set lane_channel [expr {100 * $site_width}]
set lane_height [snap [expr {$top_height - $band_height - $lane_south_gap}] $row_height]
set lane_width [expr {floor(($top_width - 2 * $lane_edge_gap - 3 * $lane_channel) / 4 / $site_width) * $site_width}]
