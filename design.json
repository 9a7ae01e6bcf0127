{
  "top": "tme",
  "files": [
    "rtl/axi_slave.sv",
    "rtl/bank_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/control_registers.sv",
    "rtl/ingress_buffer.sv",
    "rtl/key_hash.sv",
    "rtl/match_commit.sv",
    "rtl/memory_bist.sv",
    "rtl/op_queue.sv",
    "rtl/port_reset_sync.sv",
    "rtl/regfile_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/result_queue.sv",
    "rtl/sram_256x128.sv",
    "rtl/tme.sv",
    "rtl/wildcard_list.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tme_tb",
    "files": [
      "tb/tme_tb_pkg.sv",
      "tb/tme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency,replay",
      "+test=ordering,wildcard",
      "+test=hold,window",
      "+test=backpressure,registers",
      "+test=resets,reset_edges",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=selftest,selftest_refused,selftest_events,selftest_traffic,first_access,version_window",
      "+test=selftest_faults +fault=data",
      "+test=selftest_faults +fault=address",
      "+test=selftest_faults +fault=mask"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
