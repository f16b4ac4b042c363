include = "signoff/hotelier_bfd_1125mhz_eco.limits.toml"
design = "grade_1125mhz_eco/design.json"

# Give the tools four times their time-outs, because the rtl check stops its 3,000-conflict
# proof pass after 120 s and then leaves provable points to the random runs
patience = 4

[vars]
flow = "build/1125mhz_eco/flow"
frozen = "build/1125mhz/flow"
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
sdc = ["constraints/func_1125mhz.sdc"]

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
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 13, so the upper write data bits are ignored as the register map states"

# Hand-off views, committed and held to those that the flow builds
[[rebuilt]]
committed = "views/2.1/hotelier_bfd.lef"
built = "$flow/views/hotelier_bfd.lef"

[[rebuilt]]
committed = "views/2.1/hotelier_bfd_slow.lib"
built = "$flow/views/hotelier_bfd_slow.lib"

[[rebuilt]]
committed = "views/2.1/hotelier_bfd_typical.lib"
built = "$flow/views/hotelier_bfd_typical.lib"

[[rebuilt]]
committed = "views/2.1/hotelier_bfd_fast.lib"
built = "$flow/views/hotelier_bfd_fast.lib"

[[rebuilt]]
committed = "views/2.1/hotelier_bfd_func.sdc"
built = "$flow/views/hotelier_bfd_func.sdc"

[[rebuilt]]
committed = "views/2.1/hotelier_bfd_shift.sdc"
built = "$flow/views/hotelier_bfd_shift.sdc"

[[rebuilt]]
committed = "views/2.1/hotelier_bfd.scan"
built = "$flow/views/hotelier_bfd.scan"

# Release 2.0's routed layout, of which only wires and vias from M1 to M4 change
# M1 changes by the landing of each new V1 via on a cell pin alone, since the changed nets are
# routed on M2 to M4.
[frozen]
start = "$frozen/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.1 is a metal-only change of release 2.0: two of its spare cells take the new logic, and only the wires and vias of the five nets that the change rewires are drawn again, on M2 to M4 with their vias down to the cells' M1 pins"

# Targets of the change
# Five nets change: the term's old net, which keeps its driver and feeds the spare NAND alone, the
# threshold flag's net, which gains the NAND's second input, the two new nets of the NAND and the
# inverter, and the tie net spare_high_19, which loses the three spare inputs.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

# Deliberate faults in the changed logic, planted in a copy of the project: the rule of release
# 2.0 in the 2.1 copy of the RTL, which the bench must catch, and the final layout without the
# change, its spares still on their tie nets, which the gate-level runs must catch
[[fault]]
name = "refresh_rule_reverted"
build = "sed -i 's/assign refresh_event = (refresh_threshold != 14.d0) & /assign refresh_event = /' build/1125mhz_eco/src/rtl/bfd_regs.sv"
fails = "bench"

[[fault]]
name = "spare_change_left_out"
build = "python3 tests/faults/spare_change_left_out.py build/1125mhz/flow/6_final.def build/1125mhz_eco/flow/6_final.def"
needs = ["build/1125mhz/flow/6_final.def"]
fails = "gatesim"
