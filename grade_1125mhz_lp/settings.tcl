# Settings of release 2.2

source grade_1125mhz/settings.tcl

# Clock tree
# Each SRAM clock gate drives a 25 fF clock pin, which takes the RTL's one-strength gate about
# 80 ps and a four-strength one about 33 ps at the typical corner. Hung on the input of the
# nearest leaf buffer, the gates clocked their SRAMs 20 to 44 ps after the flip-flops that talk to
# them at the slow corner; one level higher, -6 to +16 ps.
set sram_gate_master ICGx4_ASAP7_75t_L
set sram_gate_levels 2

# test_mode holds the test enable of 24 clock gates over the whole core. Unbuffered, its far
# gates saw 0.34 ns of slew at the slow corner against the limit of 0.32 ns.
set buffered_constant_ports {test_mode}
set constant_port_buffer BUFx4f_ASAP7_75t_R
