{
  "top": "hotelier_bfd",
  "files": [
    "build/1125mhz_lp/src/rtl/bfd_code_pkg.sv",
    "build/1125mhz_lp/src/rtl/bfd_pkg.sv",
    "build/1125mhz_lp/src/rtl/bfd_adder_tree.sv",
    "build/1125mhz_lp/src/rtl/bfd_clock_gate.sv",
    "build/1125mhz_lp/src/rtl/bfd_code_rom.sv",
    "build/1125mhz_lp/src/rtl/bfd_first_three.sv",
    "build/1125mhz_lp/src/rtl/bfd_flip_lanes.sv",
    "build/1125mhz_lp/src/rtl/bfd_lane.sv",
    "build/1125mhz_lp/src/rtl/bfd_load.sv",
    "build/1125mhz_lp/src/rtl/bfd_reg_port.sv",
    "build/1125mhz_lp/src/rtl/bfd_regs.sv",
    "build/1125mhz_lp/src/rtl/bfd_reset_sync.sv",
    "build/1125mhz_lp/src/rtl/bfd_restart.sv",
    "build/1125mhz_lp/src/rtl/bfd_rotator.sv",
    "build/1125mhz_lp/src/rtl/bfd_sched.sv",
    "build/1125mhz_lp/src/rtl/bfd_sram_2p.sv",
    "build/1125mhz_lp/src/rtl/bfd_sram_sp.sv",
    "build/1125mhz_lp/src/rtl/bfd_suspect_scan.sv",
    "build/1125mhz_lp/src/rtl/bfd_sync.sv",
    "build/1125mhz_lp/src/rtl/bfd_synd_rf.sv",
    "build/1125mhz_lp/src/rtl/bfd_synd_weight.sv",
    "build/1125mhz_lp/src/rtl/bfd_unload.sv",
    "build/1125mhz_lp/src/rtl/hotelier_bfd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfd_tb",
    "files": [
      "build/1125mhz_lp/src/tb/bfd_model_pkg.sv",
      "build/1125mhz_lp/src/tb/bfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/code_table.txt",
      "tests/cases/encode_vectors.txt",
      "tests/cases/suspect_cases.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=restarts +seed=2",
      "+test=restarts +seed=3",
      "+test=limits +seed=4",
      "+test=backpressure +seed=5",
      "+test=framing +seed=6",
      "+test=registers,refresh +seed=7",
      "+test=core_reset +seed=8",
      "+test=fab_reset +seed=9 +core_scale=32",
      "+test=reset_length +seed=10",
      "+test=suspects +seed=11",
      "+test=suspect_lanes +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/1125mhz_lp/src/tb/bfd_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_1125mhz.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": 79
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
