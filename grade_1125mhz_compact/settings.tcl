# Settings of release 3.0

source grade_1125mhz_lp/settings.tcl

# Floorplan
# 90% of the frozen die at its aspect: 142.776 x 102.060 um, 14,572 um2 against 14,575 um2
set core_size {138.456 97.740}
# The same netlist as release 2.2 in the smaller core
set utilization 0.634

# Macro placement
# At 97.7 um of core height the lane band, reaching west, would rise beside the upper channel
# SRAM, and the register file band would run into the second checkpoint SRAM. Both channel SRAMs
# therefore stand below the codeword pins, which face the lane band's west end, and the register
# file band rises past the checkpoint SRAMs only east of them. The second checkpoint SRAM turns to
# share its channel with the first.
set channel_srams_below_pins 1
set register_file_clear_of_checkpoints 1
set checkpoint_orients {MY R0}

# Regions
set suspect_scan_region {^u_restart[./]u_scan[./]}

# Pins
# Every edge keeps release 2.2's pin order, spread over the new ranges.
set pin_table {}
set pin_order_table grade_1125mhz/pins.txt

# Clock tree
# Each SRAM's gates hang on a copy of the tree buffer two levels above the nearest leaf, so that
# their wires load no branch of registers.
set sram_gate_driver_copies 1
# Release 2.2's hold repair put eight lanes' codeword inputs behind their channel SRAM's chain of
# hold buffers, 200 to 275 ps at the slow corner. The SRAM inputs are repaired first.
set sram_hold_first 1

# On estimated wires, the lanes' clocks arrive 20 to 25 ps later against the port budgets'
# reference than once extracted, and the repair put two or three hold buffers too many ahead of
# each lane flip-flop that the codeword ports reach, where the paths from cw_valid to every lane
# pass. The final repair takes those chains out and puts back what extracted wires need.
set hold_trim_ports {cw_valid cw_last cw_data[*]}

# Spare cells
# Release 2.0's 36 clusters, which the smaller core's grid would not all take at once
set spare_cluster_count 36
