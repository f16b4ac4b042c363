# Spare cells of release 2.1

# Each entry names a net of release 2.0's routed layout, or a new net, with its driver first and
# then every load that it has after the change. The restore-or-threshold term of the refresh event
# (u_regs._1135_) passes through spare_nand2_38 with the nonzero flag of the working threshold
# (u_regs._1133_), and spare_inv_38 gives the gated term to the term's two loads. Both spares stand
# in cluster 19, about 10 um west of the logic. Their inputs leave the tie net spare_high_19.
set eco_nets {
    u_regs._0087_      {u_regs._1135_/Y spare_nand2_38/A}
    u_regs._0085_      {u_regs._1133_/Y u_regs._1134_/B spare_nand2_38/B}
    eco_refresh_term_n {spare_nand2_38/Y spare_inv_38/A}
    eco_refresh_term   {spare_inv_38/Y u_regs._1136_/C u_regs._1153_/B}
}

# Route the changed nets below M5, so that the masks from V4 up stay as they are
set spare_route_layers M2-M4
