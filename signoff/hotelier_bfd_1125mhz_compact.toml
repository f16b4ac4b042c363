include = "signoff/hotelier_bfd_1125mhz_compact.limits.toml"
design = "grade_1125mhz_lp/design.json"

# Give the tools four times their time-outs, because the rtl check stops its 3,000-conflict
# proof pass after 120 s and then leaves provable points to the random runs
patience = 4

[vars]
flow = "build/1125mhz_compact/flow"
frozen = "build/1125mhz_lp/flow"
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
committed = "views/3.0/hotelier_bfd.lef"
built = "$flow/views/hotelier_bfd.lef"

[[rebuilt]]
committed = "views/3.0/hotelier_bfd_slow.lib"
built = "$flow/views/hotelier_bfd_slow.lib"

[[rebuilt]]
committed = "views/3.0/hotelier_bfd_typical.lib"
built = "$flow/views/hotelier_bfd_typical.lib"

[[rebuilt]]
committed = "views/3.0/hotelier_bfd_fast.lib"
built = "$flow/views/hotelier_bfd_fast.lib"

[[rebuilt]]
committed = "views/3.0/hotelier_bfd_func.sdc"
built = "$flow/views/hotelier_bfd_func.sdc"

[[rebuilt]]
committed = "views/3.0/hotelier_bfd_shift.sdc"
built = "$flow/views/hotelier_bfd_shift.sdc"

[[rebuilt]]
committed = "views/3.0/hotelier_bfd.scan"
built = "$flow/views/hotelier_bfd.scan"

# Pin order of release 2.2, so that the level above keeps its connections in the new footprint
[frozen]
start = "$frozen/6_final.def"
keep = ["pin_order"]
reason = "release 3.0 is release 2.2 laid out again in a smaller outline, with every port on the same edge and in the same order along it"

# Deliberate fault in the pin order that the frozen pin order must catch, planted in a copy of the
# project: two neighbouring codeword pins of the west edge swapped in the final layout
[[fault]]
name = "swapped_codeword_pins"
build = "python3 checks/pin_order.py swap build/1125mhz_compact/flow/6_final.def build/1125mhz_compact/flow/6_final.swapped.def --names build/1125mhz_compact/flow/swapped.txt && mv build/1125mhz_compact/flow/6_final.swapped.def build/1125mhz_compact/flow/6_final.def"
fails = "frozen"
