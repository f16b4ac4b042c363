# Flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set threads 8
set top hotelier_bfd

# Libraries
set vt_flavours {RVT LVT SLVT}
set lib_groups {AO INVBUF OA SIMPLE SEQ}
set macro_masters {fakeram7_128x64 fakeregfile_128x64}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                   $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [lmap name $macro_masters { file join $lef_dir $name.lef }]

# The macros have a typical view only, which stands in at every corner.
set macro_libs [lmap name $macro_masters { file join $lib_dir $name.lib }]

# Where the kit has a library in two versions, the first is taken, as the platform does.
proc corner_libs {corner} {
    global lib_dir vt_flavours lib_groups macro_libs
    set files {}
    foreach vt $vt_flavours {
        foreach group $lib_groups {
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    concat $files $macro_libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set corner_names {slow SS typical TT fast FF}

# Constraints
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# Synthesis
# Cells without a scan twin are barred, so that every plain flop can become SDFH later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
# Share of SLVT cells that the layout may reach at most
set slvt_share_max 0.28

# Floorplan
set site asap7sc7p5t
set aspect_ratio 1.4
set utilization 0.56
set utilization_tolerance 0.01
set core_margin 2.16
# Core width and height in um, empty where the starting utilization sizes the core
set core_size {}
set plain_flop {DFFHQNx([123])_ASAP7_75t_(R|L|SL)}
set scan_flop {SDFHx\1_ASAP7_75t_\2}
set scan_flop_area_gain [expr {0.3645 - 0.2916}]

# Macro placement, in um
set macro_halo 2.0
set macro_channel 12.0
# Gap between an SRAM's pin edge and the M5 track beside it
set pin_access_gap 0.006
# The 1R1W SRAMs along the south edge, west to east, by kind and index. Each two form a pair.
# The oscillation counter SRAMs stand at the west end, and the decision SRAMs at the east end,
# next to the unload unit and the decoded output pins, with the row's spare width between them
# after the pairs counted by south_gap_after. The lanes are not ordered by index across the die,
# so decision SRAMs at the two ends of the row drew their data across all of it.
set south_order {{osc 0} {osc 1} {osc 2} {osc 3} {dec 0} {dec 1}}
set south_gap_after 2
set macro_kinds {
    chan {fakeram7_128x64 {^u_chan_mem([0-9]+)[./]u_macro$}}
    ckpt {fakeram7_128x64 {^u_ckpt_mem([0-9]+)[./]u_macro$}}
    dec {fakeregfile_128x64 {^u_dec_mem([0-9]+)[./]u_macro$}}
    osc {fakeregfile_128x64 {^u_osc_mem([0-9]+)[./]u_macro$}}
}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
    west {cw_*}
    east {dec_*}
    north {reg_* fab_clk fab_rst_n}
    south {core_clk core_rst_n scan_* test_mode}
}
# Table of pin positions, one pin a line by name, layer, centre and size in um, empty where the
# pins are placed along their sides
set pin_table {}

# Regions
set region_lanes {^u_lanes[./]}
set region_register_file {^u_synd_rf[./]}
set register_file_storage {^u_synd_rf[./](row|shadow)}
set region_density 0.65
# Where set, a region also takes the top-level gates that its own cells alone drive.
set region_glue 0
# Density of the lane band, empty where it is region_density
set lanes_density {}
# Where set, the lane band reaches west past the register file, to the halo of the channel SRAMs.
set lanes_reach_west 0
set lanes_gap 11.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo 2

# Power grid
set power_net VDD
set ground_net VSS
set power_pin_layer M9
set rail_width 0.018
set supply_voltage 0.63
set sram_power 0.002

# Straps are given by layer, width, pitch and offset in um, joins by two layers and a cut pitch.
# The kit's spacing rules reject pdngen's default via arrays above M6, hence the cut pitches.
set straps {
    M5 {0.12 2.7 0.30}
    M6 {0.288 10.8 0.513}
    M7 {0.544 10.8 4.0}
    M8 {1.6 10.8 2.0}
    M9 {1.6 10.8 2.0}
}
set grid_joins {
    {M1 M2 {}}
    {M2 M5 {}}
    {M5 M6 {}}
    {M6 M7 0.078}
    {M7 M8 {}}
    {M8 M9 0.114}
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
# Share of each layer's tracks that global routing holds back for the detailed router. Cell pins
# and the rails' via stacks crowd M2 and M3, and the SRAM pins M4. M5 to M7 carry no pins, and their
# straps are already taken off as blockages.
set groute_adjustments {M2 0.25 M3 0.25 M4 0.20 M5 0.15 M6 0.15 M7 0.15}

# Scan
set scan_chain_count 16
set scan_chain_max 400
set scan_chain_tolerance 0.05
set scan_port_in scan_in
set scan_port_out scan_out
set scan_enable_port scan_en
set scan_enable_fanout 32
set scan_buffer BUFx4_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set synchronizer_first_stage {_sync[./]stage}
set clock_ports {core_clk fab_clk}
# The fab_clk chain is the last one, and the shift constraints time its ports on fab_clk.
set chain_clock_order {core_clk fab_clk}

# Spare cells
# Share of the cells at scan stitching that is added as spare cells, none unless a grade asks
set spare_share 0
# Kinds of one cluster, by master, count and the tie level of their inputs. Inverting gates are
# tied high and the others low, so that every spare gate's output rests low.
set spare_cluster {
    nand2 {NAND2x1_ASAP7_75t_R 2 high}
    nor2 {NOR2x1_ASAP7_75t_R 2 high}
    inv {INVx1_ASAP7_75t_R 2 high}
    buf {BUFx2_ASAP7_75t_R 1 low}
    aoi22 {AOI22x1_ASAP7_75t_R 1 high}
    oai22 {OAI22x1_ASAP7_75t_R 1 high}
    xor2 {XOR2x1_ASAP7_75t_R 1 low}
    dff {DFFHQNx1_ASAP7_75t_R 1 low}
    sdff {SDFHx1_ASAP7_75t_R 1 low}
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
# Spare flops hang on this clock, so that the tree reaches them. With their clock pins tied, the
# timer counted them as unclocked registers.
set spare_clock core_clk

# Placement
set place_density 0.66
# Gates that synthesis left in the SRAMs' own modules, which go beside their SRAM's pins
set sram_gates {^u_(dec|osc|chan|ckpt)_mem[0-9]+[./]_}
# Routing demand over capacity that the placer's swelling of cells aims at
set place_routing_target 0.8
set place_seed 1

# Clock tree
# Clock wires are priced on M5, where the trunks run, and the tree is built of strong LVT buffers.
# Leaves drive at most 20 pins at 30 ps of estimated slew: at 64 pins and 55 ps, extraction found
# over 100 ps at the typical corner in the register file, where sign-off allows 60.
set clock_wire_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 30
set clock_cluster_size 20
set macro_clock_pins {clk rclk wclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair, in ps
set setup_margin 5
set hold_margin 12

# Routing stages
set route_bottom_layer M2
# A route that does not close ends after this many seconds, with what violations are left.
set route_time_limit 1200
# Rounds of the final stage that route the nets of the last violations again, none by default
set route_closing_rounds 0
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Layout stream
# The fake SRAMs have no layout in the kit and stay empty cells.
set cell_gds [lmap vt {R L SL} { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_allow_empty {^fake}

# Speed grade
# A grade other than the first names a file of its own settings, which are read after these.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $::env(FLOW_GRADE)
}

# Trial settings
# A trial build names a file of its own settings, which are read last.
if {[info exists ::env(FLOW_TRIAL)]} {
    source $::env(FLOW_TRIAL)
}
