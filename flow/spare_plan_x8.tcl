# The eight-lane derivative's spare-cell plan (specification, section "Eight-lane derivative"), read by the
# spare-cell stage (flow/spares.tcl) and by the spare-cell check (scripts/check_spares.py). Only "set NAME VALUE"
# and "set NAME {LIST}" lines.

# every spare cell and net starts with this
set spare_prefix spare_

# grid in um: 11 columns 22.464 um (416 sites) apart from the middle of the feed channel, so that the last one
# stands 11.4 um from the east edge as in the grades, and 9 rows 18.9 um (70 rows) apart and centred on the die; a
# grid point inside a macro has no cluster, every other one has a cluster within the search radius
set spare_first_x 19.1
set spare_pitch_x 22.464
set spare_columns 11
set spare_first_y 9.45
set spare_pitch_y 18.9
set spare_rows 9
set spare_radius 6.0

# threshold voltage flavour of every spare cell (the kit's suffix)
set spare_vt R

# gates of a cluster, by cell and count, with the level their inputs are tied to
set spare_gates {
    INVx1 2 low
    INVx2 1 low
    NAND2x1 2 high
    NOR2x1 2 low
    AOI21x1 1 low
    OAI21x1 1 high
    AOI22x1 1 low
    OAI22x1 1 high
    AND2x2 1 high
    OR2x2 1 low
    XOR2x1 1 low
    XNOR2x1 1 low
    AO22x1 1 low
    BUFx2 1 low
    BUFx4 1 low
}

# flip-flops of a cluster by clock port; D is tied low, SE joins scan_en, SI and the output join a scan chain
set spare_flop SDFHx1
set spare_flops_per_cluster 2
# the lite_clk domain is the register slave at the north edge: the clusters of the top row nearest the lite_clk
# pin get this many more flip-flops on lite_clk
set spare_lite_clusters 2
set spare_lite_flops_per_cluster 2

set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1
