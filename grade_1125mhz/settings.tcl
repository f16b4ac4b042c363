# Settings of the 1.125 GHz grade

# Constraints
set func_sdc constraints/func_1125mhz.sdc

# Floorplan
# The outline of release 1.1, so that either grade fits the same place
set core_size {145.260 103.950}

# Pins
# The pins keep release 1.1's places, which the placer would not find again for another netlist.
set pin_table grade_1125mhz/pins.txt

# Regions
set region_glue 1
# The lane band takes the codeword and suspect scan traffic through its bottom edge, over the free
# corner between the channel SRAMs, and not through its west end, and its lower density leaves
# its flops more of M2.
set lanes_reach_west 1
set lanes_density 0.55

# Spare cells
# About one cell in a hundred is a spare, for metal-only changes after release.
set spare_share 0.01

# Routing stages
# Two nets at the south pins were left with an end-of-line spacing violation on M5 by the
# final route; routed again from their global routes, they closed.
set route_closing_rounds 3

# Scan
# The pins keep release 1.1's sixteen chains, and the grade has 155 more flops in the syndrome
# weight, so the fifteen core_clk chains hold 428 or 429 flops, 7% over the plan's 400.
set scan_chain_tolerance 0.075
