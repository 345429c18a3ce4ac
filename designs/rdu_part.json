{
  "top": "rdu_part",
  "files": [
    "rtl/rdu_sram_256x128.sv",
    "rtl/rdu_sram_256x32.sv",
    "rtl/rdu_regfile_128x64.sv",
    "rtl/rdu_clock_gate.sv",
    "rtl/register_fifo.sv",
    "rtl/die_slots.sv",
    "rtl/shift_history.sv",
    "rtl/ctx_store.sv",
    "rtl/part_ingress.sv",
    "rtl/scheduler.sv",
    "rtl/cmd_formatter.sv",
    "rtl/softbit_merge.sv",
    "rtl/part_egress.sv",
    "rtl/rdu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "twill_rdu_tb",
    "files": [
      "rtl/rdu_sram_256x64.sv",
      "rtl/rdu_reset_sync.sv",
      "rtl/rdu_fifo.sv",
      "rtl/rdu_map_arbiter.sv",
      "rtl/rdu_config.sv",
      "rtl/rdu_ingress.sv",
      "rtl/rdu_reject.sv",
      "rtl/rdu_spine_station.sv",
      "rtl/rdu_egress.sv",
      "rtl/twill_rdu.sv",
      "model/rdu_model_pkg.sv",
      "tb/twill_rdu_tb.sv"
    ],
    "instance": "dut.u_part0",
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=burst +seed=1",
      "+test=reset +seed=1",
      "+test=config +seed=1",
      "+test=backpressure +seed=1",
      "+test=interleave +seed=1",
      "+test=reject +seed=1",
      "+test=aging +seed=1",
      "+test=retry_table +seed=1",
      "+test=egress_order +seed=1",
      "+test=egress_backpressure +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rdu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rdu_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_dispatch_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
