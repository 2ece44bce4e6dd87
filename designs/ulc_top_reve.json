{
  "top": "ulc_top",
  "files": [
    "build/rtl_reve/common/ulc_sync.sv",
    "build/rtl_reve/common/ulc_clkgate.sv",
    "build/rtl_reve/common/ulc_sram_64x256.sv",
    "build/rtl_reve/common/ulc_sram_128x64.sv",
    "build/rtl_reve/common/ulc_cmul.sv",
    "build/rtl_reve/common/ulc_recip.sv",
    "build/rtl_reve/common/ulc_ring_node.sv",
    "build/rtl_reve/pol/ulc_pol_pkg.sv",
    "build/rtl_reve/pol/ulc_pol_in.sv",
    "build/rtl_reve/pol/ulc_pol_seq.sv",
    "build/rtl_reve/pol/ulc_pol_state.sv",
    "build/rtl_reve/pol/ulc_pol_track.sv",
    "build/rtl_reve/pol/ulc_pol_beam.sv",
    "build/rtl_reve/pol/ulc_pol.sv",
    "build/rtl_reve/top/ulc_bm_pipe.sv",
    "build/rtl_reve/top/ulc_align.sv",
    "build/rtl_reve/top/ulc_corr.sv",
    "build/rtl_reve/top/ulc_solve.sv",
    "build/rtl_reve/top/ulc_comb.sv",
    "build/rtl_reve/top/ulc_group.sv",
    "build/rtl_reve/top/ulc_ring_ret.sv",
    "build/rtl_reve/top/ulc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.96969,
      "target_ns": 0.96969
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulc_top_tb",
    "files": [
      "build/tb_reve/ulc_tb_pkg.sv",
      "build/tb_reve/ulc_tb_ring.sv",
      "build/tb_reve/ulc_tb_source.sv",
      "build/tb_reve/ulc_tb_core.sv",
      "build/tb_reve/ulc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +throughput",
      "+case=first_slot +seed=2 +gap=10 +stall=10",
      "+case=solver_corners +seed=3 +gap=5 +stall=20",
      "+case=skew_reset +seed=4 +gap=15 +stall=15",
      "+case=delayed_pol +seed=5 +delay_stream=2 +delay=600 +long_stall=500",
      "+case=ring_mid +seed=6 +ring_resets=16 +registers +gap=10 +stall=10",
      "+case=reset +seed=7 +reset_delay=30 +gap=20 +stall=20 +reset_hold=3000",
      "+case=reset +seed=10 +sweep_step=41 +sweep_start=9 +stall=10",
      "+case=reset +seed=8 +settings_first +verilator+rand+reset+2 +verilator+seed+8",
      "+case=skew_reset +seed=9 +ring_resets=40 +sweep_step=3 +ring_reset_gap=100",
      "+case=corners +seed=11 +gap=10 +stall=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ulc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "ulc_pol"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/ulc_top.tcl",
    "sdc": [
      "flow/sdc/ulc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 18.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
