# Settings of release 3.1

source grade_1125mhz_compact/settings.tcl

# Global placement
# The strip between the checkpoint SRAMs held cells on 96% of its free area in release 3.0.
set density_caps {
    {18.88 78.05 30.88 99.65 70}
}
# Routability-driven placement swells cells where the global routes' demand passes 75% of their
# supply, against 80% before.
set place_routing_target 0.75

# Clock tree
# The core clock's top level: a root buffer where the trunk from the pin meets the register
# mass, a tap for each part of the floorplan and the tree builder below each tap. Release 3.0's
# root net carried ten copies of tree buffers for the SRAM gates, on legs of 25 to 87 um, and its
# branches ended 49 ps apart. Here the root drives taps alone, on nets twice as wide and twice as
# far apart as the layer's own, which the track budget takes in the specification.
set clock_top_port core_clk
set clock_top_rule {-width *2 -spacing *2}
set clock_top_nodes {
    {root      {}   BUFx24_ASAP7_75t_L  86.0 40.0}
    {gates     {}   BUFx8_ASAP7_75t_L   86.0 46.0}
    {seast_leg root BUFx12f_ASAP7_75t_L 118.0 28.0}
}

# The register file's clock gates hang on a buffer of their own beside the root, since each gate's
# tree spans the whole band. The cluster east of the decision SRAMs builds a shallow tree of its
# own and takes one stage more. The two west taps, the furthest from the root, stand 40% of the
# way towards it from their registers' centre. The scan tap aims 12 ps after the mean, for the
# paths from the lanes into the suspect scan.
set clock_top_taps {
    {scan   root      BUFx8_ASAP7_75t_L   {75 0 105 38} {} 12}
    {seast  seast_leg BUFx8_ASAP7_75t_L   {118 0 143 45}}
    {wsw    root      BUFx16f_ASAP7_75t_L {0 0 52 68} 0.4}
    {wse    root      BUFx16f_ASAP7_75t_L {52 0 80 68}}
    {es     root      BUFx16f_ASAP7_75t_L {80 0 143 68}}
    {wnw    root      BUFx16f_ASAP7_75t_L {0 68 52 102} 0.4}
    {wne    root      BUFx16f_ASAP7_75t_L {52 68 80 102}}
    {enw    root      BUFx24_ASAP7_75t_L  {80 68 105 102}}
    {ene    root      BUFx16f_ASAP7_75t_L {105 68 143 102}}
}
set clock_top_gates {
    {{gen_shadow_gate} gates}
}
# The gates take LVT masters like the tree's buffers, whose delay scales alike from FF to SS: with
# synthesis's RVT gate, two gated trees ended 30 ps late at SS and 17 ps at FF.
set clock_top_gate_master ICGx2_ASAP7_75t_L

# The taps' and gates' masters then step towards the mean arrival of all registers, one at a time
# on the tree step's estimates.
set clock_top_tolerance 2
set clock_top_swaps 80

# Detailed route
# The router's first call ends after four rounds with violations at the pins in the codeword
# opening; a second call goes on from there.
set route_calls 3
