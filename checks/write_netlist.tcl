# Netlists of a layout stage
source flow/settings.tcl
set stage_db $::env(NETLIST_DB)
set out $::env(NETLIST_OUT)
file mkdir [file dirname $out]

# Read the stage
read_db $stage_db
set block [[[ord::get_db] getChip] getBlock]

# Write the whole netlist
# Tap, filler and decap cells have no signal pins and are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
puts "Wrote $out.v"

# Write a copy without the scan outputs
# The RTL ties scan_out to 0, so the equivalence check compares the design without these ports.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "$scan_port_out\\\[*" [$bterm getName]]} {
        # The routed layout keeps port nets untouchable, which blocks removing their ports.
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != $scan_chain_count} {
    error "found $removed scan outputs, not $scan_chain_count"
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.no_scan_out.v
puts "Wrote $out.no_scan_out.v without $removed scan outputs"
