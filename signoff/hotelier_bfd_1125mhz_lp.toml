include = "signoff/hotelier_bfd_1125mhz_lp.limits.toml"
design = "grade_1125mhz_lp/design.json"

# Give the tools four times their time-outs, because the rtl check stops its 3,000-conflict
# proof pass after 120 s and then leaves provable points to the random runs
patience = 4

[vars]
flow = "build/1125mhz_lp/flow"
frozen = "build/1125mhz_eco/flow"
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
committed = "views/2.2/hotelier_bfd.lef"
built = "$flow/views/hotelier_bfd.lef"

[[rebuilt]]
committed = "views/2.2/hotelier_bfd_slow.lib"
built = "$flow/views/hotelier_bfd_slow.lib"

[[rebuilt]]
committed = "views/2.2/hotelier_bfd_typical.lib"
built = "$flow/views/hotelier_bfd_typical.lib"

[[rebuilt]]
committed = "views/2.2/hotelier_bfd_fast.lib"
built = "$flow/views/hotelier_bfd_fast.lib"

[[rebuilt]]
committed = "views/2.2/hotelier_bfd_func.sdc"
built = "$flow/views/hotelier_bfd_func.sdc"

[[rebuilt]]
committed = "views/2.2/hotelier_bfd_shift.sdc"
built = "$flow/views/hotelier_bfd_shift.sdc"

[[rebuilt]]
committed = "views/2.2/hotelier_bfd.scan"
built = "$flow/views/hotelier_bfd.scan"

# Outline and pins of release 2.1, so that the level above places release 2.2 in the same spot
[frozen]
start = "$frozen/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.2 is a new layout from RTL in the outline and with the pins of release 2.1, so that the level above can take either release in the same spot"

# Deliberate faults in the SRAM clock gates that the locked bench must catch, planted in a copy of
# the project: each register file's write gate closed in cycles without a read, and each
# single-port macro's gate closed in write cycles
[[fault]]
name = "write_gate_needs_read"
build = "sed -i 's/    .enable      (write_enable),/    .enable      (write_enable \\& read_enable),/' build/1125mhz_lp/src/rtl/bfd_sram_2p.sv"
fails = "bench"

[[fault]]
name = "single_port_gate_reads_only"
build = "sed -i 's/    .enable      (ce),/    .enable      (ce \\& ~we),/' build/1125mhz_lp/src/rtl/bfd_sram_sp.sv"
fails = "bench"
