{
  "top": "keymatch",
  "files": [
    "rtl/keymatch_pkg.sv",
    "rtl/keymatch_clock_gate.sv",
    "rtl/keymatch_sram_256x64.sv",
    "rtl/keymatch_sram_256x128.sv",
    "rtl/keymatch_way_bist.sv",
    "rtl/keymatch_way_clock.sv",
    "rtl/keymatch_way_fingerprint.sv",
    "rtl/keymatch_way_keypipe.sv",
    "rtl/keymatch_way_reply.sv",
    "rtl/keymatch_way_segment.sv",
    "rtl/keymatch_way.sv",
    "rtl/keymatch_bist_collect.sv",
    "rtl/keymatch_broadcast.sv",
    "build/eco/src/rtl/keymatch_combine.sv",
    "build/eco/src/rtl/keymatch_command.sv",
    "rtl/keymatch_delay_line.sv",
    "rtl/keymatch_hash.sv",
    "rtl/keymatch_ingress.sv",
    "build/eco/src/rtl/keymatch_registers.sv",
    "rtl/keymatch_reset_sync.sv",
    "rtl/keymatch_reset_tree.sv",
    "build/eco/src/rtl/keymatch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "keymatch_tb",
    "files": [
      "build/eco/src/tb/keymatch_activity_pkg.sv",
      "build/eco/src/model/keymatch_ref.sv",
      "build/eco/src/tb/keymatch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_way +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=11",
      "+test=collide +seed=4",
      "+test=isolated +seed=5",
      "+test=bist +seed=6",
      "+test=registers +seed=7",
      "+test=reset +seed=8",
      "+test=reset_random +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=bist_fault +seed=12 +ram_stuck=way[1].u_part,u_fingerprint +ram_stuck_bit=40",
      "+test=bist_fault +seed=13 +ram_stuck=g_stage[2].u_segment.g_bank[1] +ram_stuck_bit=97 +ram_stuck_value=1 +ram_stuck_row=77"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/keymatch_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "keymatch_way"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/keymatch.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
