# compact derivative: the largest 3:2 die under 22,045 um2 whose height is a whole number of row pairs
# (224 x 0.54 um) and whose width is a whole number of sites (3,360 x 0.054 um)
set die_width 181.44
set die_height 120.96
set core_margin 1.08
# core 179.28 x 118.80 um
