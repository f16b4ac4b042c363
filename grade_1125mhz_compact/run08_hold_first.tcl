# Release 2.2 with the hold repair of release 3.0

source grade_1125mhz_lp/settings.tcl

# The hold repair at the tree step takes the SRAM inputs first, as release 3.0 does. Everything
# else is release 2.2's, so this layout shows what that one change gives on run 08's floorplan.
set sram_hold_first 1
