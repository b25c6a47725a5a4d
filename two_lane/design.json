{
  "top": "baalbek_scd",
  "files": [
    "build/two_lane/src/rtl/scd_sync.sv",
    "build/two_lane/src/rtl/scd_reset_sync.sv",
    "build/two_lane/src/rtl/scd_clock_gate.sv",
    "build/two_lane/src/rtl/scd_ram_64x64.sv",
    "build/two_lane/src/rtl/scd_ram_128x64.sv",
    "build/two_lane/src/rtl/scd_lane_fg.sv",
    "build/two_lane/src/rtl/scd_lane_psum_level.sv",
    "build/two_lane/src/rtl/scd_lane_psum.sv",
    "build/two_lane/src/rtl/scd_lane_slice.sv",
    "build/two_lane/src/rtl/scd_lane_node32.sv",
    "build/two_lane/src/rtl/scd_lane_decoder.sv",
    "build/two_lane/src/rtl/scd_lane_result.sv",
    "build/two_lane/src/rtl/scd_lane_ctrl.sv",
    "build/two_lane/src/rtl/scd_lane.sv",
    "build/two_lane/src/rtl/scd_llr_in.sv",
    "build/two_lane/src/rtl/scd_config.sv",
    "build/two_lane/src/rtl/scd_apb.sv",
    "build/two_lane/src/rtl/scd_result.sv",
    "build/two_lane/src/rtl/baalbek_scd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baalbek_scd_tb",
    "files": [
      "build/two_lane/src/tb/scd_tb_pkg.sv",
      "build/two_lane/src/tb/baalbek_scd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nodes",
      "+test=ramp",
      "+test=stalls +seed=3",
      "+test=apb +seed=4",
      "+test=framing",
      "+test=resets +seed=5",
      "+test=reset_handshake +seed=6",
      "+test=random_start +start=together +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random_start +start=separate +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=framecnt +seed=9",
      "+test=errmask +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}