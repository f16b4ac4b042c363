include = "signoff/hotelier_bfd.limits.toml"
design = "design.json"

# Give the tools four times their time-outs, because the rtl check stops its 3,000-conflict
# proof pass after 120 s and then leaves 96 provable points to the random runs
patience = 4

[vars]
flow = "build/flow"
workload = "test=workload,seed=1"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Run that gives the power activity, replaced by -D workload="+test=NAME +seed=N"
[power]
workload = "$workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.fab_request", "u_reg_port.core_ack", "u_regs.irq"]
reason = "the register port's request and acknowledge levels and the interrupt level, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_write", "u_reg_port.hold_wdata"]
reason = "held from before the request rises until the acknowledge falls, and used only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_rdata"]
reason = "loaded with the access before the acknowledge rises, and captured only under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
reason = "asserted asynchronously and released through the fab_clk reset synchronizer"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 7, so the upper write data bits are ignored as the register map states"

# Hand-off views, committed and held to those that the flow builds
[[rebuilt]]
committed = "views/hotelier_bfd.lef"
built = "$flow/views/hotelier_bfd.lef"

[[rebuilt]]
committed = "views/hotelier_bfd_slow.lib"
built = "$flow/views/hotelier_bfd_slow.lib"

[[rebuilt]]
committed = "views/hotelier_bfd_typical.lib"
built = "$flow/views/hotelier_bfd_typical.lib"

[[rebuilt]]
committed = "views/hotelier_bfd_fast.lib"
built = "$flow/views/hotelier_bfd_fast.lib"

[[rebuilt]]
committed = "views/hotelier_bfd_func.sdc"
built = "$flow/views/hotelier_bfd_func.sdc"

[[rebuilt]]
committed = "views/hotelier_bfd_shift.sdc"
built = "$flow/views/hotelier_bfd_shift.sdc"

[[rebuilt]]
committed = "views/hotelier_bfd.scan"
built = "$flow/views/hotelier_bfd.scan"

# Deliberate faults that the own checks must catch, planted in a copy of the project
[[fault]]
name = "storage_flop_out_of_region"
build = "python3 tests/faults/move_storage_flop.py build/flow/3_2_scan_stitch.def"
command = "make build/flow/floorplan_check.log FLOW_BUILD=build/flow -o build/flow/3_2_scan_stitch.odb -W checks/floorplan_check.tcl THREADS=1"
says = "storage flops (1 outside)"
needs = ["build/flow/3_2_scan_stitch.def", "build/flow/2_2_scan_swap.def"]

[[fault]]
name = "late_syndrome_rows"
patch = "tests/faults/late_syndrome_rows.patch"
command = "make ci-latency CI_THREADS=1"
says = "LATENCY FAIL"

[[fault]]
name = "cut_scan_chain"
patch = "tests/faults/cut_scan_chain.patch"
command = "make ci-scan FLOW_BUILD=build/flow -o build/flow/3_1_global_place.odb THREADS=1 CI_THREADS=1"
says = "chain 3 ends after 99 flops"
needs = ["build/flow/3_1_global_place.odb", "build/flow/3_2_scan_stitch.odb"]

[[fault]]
name = "held_scan_flop"
patch = "tests/faults/held_scan_flop.patch"
command = "make ci-scan FLOW_BUILD=build/flow -o build/flow/3_1_global_place.odb THREADS=1 CI_THREADS=1"
says = "SCAN FAIL: 1 of 16 chains"
needs = ["build/flow/3_1_global_place.odb", "build/flow/3_2_scan_stitch.odb"]

[[fault]]
name = "swapped_chain_flops"
build = "make build/capture/netlist/6_final.v -o build/flow/6_final.odb CAPTURE_THREADS=2 && python3 tests/faults/swap_chain_flops.py build/capture/netlist/6_final.v build/capture_fault/netlist/6_final.v"
command = "make scan-capture CAPTURE_BUILD=build/capture_fault CAPTURE_NETLIST=build/capture_fault/netlist/6_final.v CAPTURE_THREADS=2 -o build/flow/6_final.odb -o build/flow/views/hotelier_bfd.scan"
says = "CAPTURE FAIL"
needs = ["build/flow/6_final.odb", "build/flow/views/hotelier_bfd.scan", "build/capture/netlist/6_final.v"]

[[fault]]
name = "view_sdc_sources_helper"
build = "sed -i '1a source /opt/signoff/sdc.tcl' $flow/views/hotelier_bfd_func.sdc"
command = "make check-sdc FLOW_BUILD=$flow VIEW_CHECKS=build/sdc_fault -o $flow/6_final.odb -o $flow/views/hotelier_bfd_func.sdc -o $flow/views/hotelier_bfd_shift.sdc THREADS=1"
says = "names a file outside the views folder"
needs = ["$flow/6_final.odb"]
