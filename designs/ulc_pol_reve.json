{
  "top": "ulc_pol",
  "files": [
    "build/rtl_reve/common/ulc_sync.sv",
    "build/rtl_reve/common/ulc_clkgate.sv",
    "build/rtl_reve/common/ulc_sram_64x256.sv",
    "build/rtl_reve/common/ulc_cmul.sv",
    "build/rtl_reve/common/ulc_recip.sv",
    "build/rtl_reve/common/ulc_ring_node.sv",
    "build/rtl_reve/pol/ulc_pol_pkg.sv",
    "build/rtl_reve/pol/ulc_pol_in.sv",
    "build/rtl_reve/pol/ulc_pol_seq.sv",
    "build/rtl_reve/pol/ulc_pol_state.sv",
    "build/rtl_reve/pol/ulc_pol_track.sv",
    "build/rtl_reve/pol/ulc_pol_beam.sv",
    "build/rtl_reve/pol/ulc_pol.sv"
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
    "top": "ulc_pol_tb",
    "files": [
      "build/tb_reve/ulc_tb_pkg.sv",
      "build/tb_reve/ulc_tb_ring.sv",
      "build/tb_reve/ulc_tb_source.sv",
      "build/tb_reve/ulc_tb_core.sv",
      "build/tb_reve/ulc_pol_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +throughput",
      "+case=slots +seed=2 +gap=20 +stall=20",
      "+case=silent_then_full +seed=3 +gap=10 +long_gap=5 +stall=30",
      "+case=muted_column +seed=4 +sweep_step=13",
      "+case=muted_column +seed=11 +sweep_step=13 +sweep_start=6 +gap=10",
      "+case=full_zero +seed=5 +stall=10 +long_stall=400",
      "+case=reset_mid +seed=6 +gap=25 +stall=25 +reset_delay=40 +reset_hold=3000",
      "+case=reset_mid +seed=10 +sweep_step=23 +sweep_start=5 +stall=15",
      "+case=reset_mid +seed=7 +settings_first +verilator+rand+reset+2 +verilator+seed+7",
      "+case=ring_writes +seed=8 +ring_resets=12 +registers +settings_first +ring_period_ns=0.43 +gap=10 +stall=10",
      "+case=ring_mid +seed=9 +ring_resets=100 +sweep_step=1 +ring_reset_gap=60",
      "+case=corners +seed=12 +gap=10 +stall=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ulc_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/ulc_pol.tcl",
    "sdc": [
      "flow/sdc/ulc_pol.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_snapshot",
    "claimed": 18.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
