{
  "top": "flitrx",
  "files": [
    "rtl/flitrx_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_ingress.sv",
    "rtl/crc_check.sv",
    "rtl/fec_syndrome.sv",
    "rtl/fec_locator.sv",
    "rtl/shadow_ram.sv",
    "rtl/shadow_queue.sv",
    "rtl/replay_engine.sv",
    "rtl/flit_tracker.sv",
    "rtl/write_xbar.sv",
    "rtl/rxbuf_bank.sv",
    "rtl/rxbuf.sv",
    "rtl/read_sched.sv",
    "rtl/read_xbar.sv",
    "rtl/chan_out_gate_enable.sv",
    "rtl/chan_out.sv",
    "rtl/credit_return.sv",
    "rtl/err_counters.sv",
    "rtl/reg_port.sv",
    "rtl/flitrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flitrx_tb",
    "files": [
      "model/flitrx_model_pkg.sv",
      "tb/flitrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/crc_vectors.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=clean_mix +seed=1",
      "+test=backpressure +seed=2",
      "+test=crc_errors +seed=3",
      "+test=retry +seed=4",
      "+test=seq_wrap +seed=5",
      "+test=resets +seed=6 +reg_period_ns=4.3",
      "+test=registers +seed=7",
      "+test=workload +seed=8",
      "+test=mem_seven +seed=9",
      "+test=bank_conflict +seed=10",
      "+test=replay_rate +seed=11",
      "+test=full_region +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flitrx_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}