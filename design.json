{
  "top": "colusa_rc",
  "files": [
    "rtl/rc_pkg.sv",
    "rtl/rc_lane_pkg.sv",
    "rtl/rc_clock_gate.sv",
    "rtl/rc_cost.sv",
    "rtl/rc_decision_bdpcm.sv",
    "rtl/rc_decision_pipe.sv",
    "rtl/rc_decision_ts.sv",
    "rtl/rc_lane.sv",
    "rtl/rc_lane_deskew.sv",
    "rtl/rc_lane_neighbour_line.sv",
    "rtl/rc_lane_sums.sv",
    "rtl/rc_lane_table.sv",
    "rtl/rc_lvl_buf.sv",
    "rtl/rc_lvl_skid.sv",
    "rtl/rc_quant.sv",
    "rtl/rc_quant_slice.sv",
    "rtl/rc_regs.sv",
    "rtl/rc_regs_handshake.sv",
    "rtl/rc_res_buf.sv",
    "rtl/rc_reset_sync.sv",
    "rtl/rc_sram.sv",
    "rtl/rc_sync.sv",
    "rtl/rc_table.sv",
    "rtl/rc_transpose.sv",
    "rtl/colusa_rc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "colusa_rc_tb",
    "files": [
      "tb/rc_model_pkg.sv",
      "tb/rc_tb_pkg.sv",
      "tb/colusa_rc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random,parked +seed=1",
      "+test=random,setwait +seed=2",
      "+test=stalls +seed=3",
      "+test=stalls +seed=11",
      "+test=lambda +seed=4",
      "+test=registers +seed=5",
      "+test=resets +seed=6",
      "+test=minreset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=powerup +seed=8 +verilator+rand+reset+2 +verilator+seed+25",
      "+test=contexts +seed=9",
      "+test=mixed +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/rc_model_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "block_throughput_cycles_x_samples",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
