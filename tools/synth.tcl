# Synthesis of the decoder block
source flow/settings.tcl
set out $::env(SYNTH_OUT)
set rtl_files $::env(SYNTH_FILES)
file mkdir $out

# Read libraries
set_thread_count $threads
foreach file $slow_libs {
    read_liberty $file
}
set_dont_use $dont_use_cells

# Read design
read_rtl -top $top {*}$rtl_files

# Keep registers as written, and each cell named by its unit
set_keep_hierarchy -all -across
set_keep_hierarchy bfd_rotator
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain
read_sdc -read_dir /opt/signoff $func_sdc

# Synthesize
synthesize -stages $out/stages
report_results
report_design_area

# Write netlist
write_netlist -flat -paths $out/$top.v
write_register_record $out/$top.registers.tsv
