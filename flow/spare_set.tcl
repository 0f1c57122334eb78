# Spare-cell set

# Cell names and nets
# Every spare, tie and tie net begins with the prefix and its cluster, as in
# spare_c07_nand2_1 or spare_c07_low_0, so that a later change finds them by
# name as well as by their dont_touch mark.
set spare_prefix spare_

# Cells of one cluster, all of the smallest size
set spare_cluster_cells {
  sg13g2_sdfrbp_1 2
  sg13g2_slgcp_1  1
  sg13g2_a21oi_1  3
  sg13g2_o21ai_1  3
  sg13g2_nand2_1  3
  sg13g2_nor2_1   3
  sg13g2_xnor2_1  2
  sg13g2_xor2_1   1
  sg13g2_a22oi_1  2
  sg13g2_mux2_1   1
  sg13g2_inv_1    2
  sg13g2_buf_1    1
}

# Tie-offs
# Inputs are held low, which leaves the clock, scan enable and clock-gate
# enable inactive. The flop's reset is active low, so it is held high.
set spare_high_pins {RESET_B}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8

# Clusters in each standard-cell region
set spare_region_clusters {west 16 channel 8}

# Fill is taken out of a square of twice this half width around each cluster
# centre, and the cluster's cells must land inside it.
set spare_window 50.0

# Largest distance from a register to a cluster with spare flops, and from a
# logic cell to any cluster, in um of Manhattan distance to the cluster's centre
set spare_distance_bound 350.0

# Largest distance from the spare clock gate to a spare flop of its cluster,
# and from a cluster's centre to a leaf of the clock tree with room for
# another sink, in um of Manhattan distance
set spare_clock_reach 150.0

# Designed-in set
# A set placed with the design before the clock tree takes about this share
# of the placed cells in spares, and its clusters are shared out between the
# regions by the area of their registers and logic cells.
set spare_share 0.02

# Each cluster's clock gate takes its clock from this port's tree, gated off.
set spare_clock_port clk

# Cells of the design may move this far at most when the set is legalized
set spare_displacement_limit 10.0

# A tie of a designed-in cluster holds only spares within this distance of
# the first one that it holds, in um of Manhattan distance between centres.
set spare_tie_reach 10.0

# Tie nets route on this layer, with the cell pins on Metal1 below it.
set spare_tie_layer Metal2

# During detailed routing, Metal2 over the spare cells' open output pins is
# blocked for this margin around each pin shape, so that no wire covers the
# way into them.
set spare_access_margin 0.05
