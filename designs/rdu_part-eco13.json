{
  "top": "rdu_part",
  "files": [
    "build/eco13/source/rtl/rdu_sram_256x128.sv",
    "build/eco13/source/rtl/rdu_sram_256x32.sv",
    "build/eco13/source/rtl/rdu_regfile_128x64.sv",
    "build/eco13/source/rtl/rdu_clock_gate.sv",
    "build/eco13/source/rtl/register_fifo.sv",
    "build/eco13/source/rtl/die_slots.sv",
    "build/eco13/source/rtl/shift_history.sv",
    "build/eco13/source/rtl/ctx_store.sv",
    "build/eco13/source/rtl/part_ingress.sv",
    "build/eco13/source/rtl/scheduler.sv",
    "build/eco13/source/rtl/cmd_formatter.sv",
    "build/eco13/source/rtl/softbit_merge.sv",
    "build/eco13/source/rtl/part_egress.sv",
    "build/eco13/source/rtl/rdu_part.sv"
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
      "build/eco13/source/rtl/rdu_sram_256x64.sv",
      "build/eco13/source/rtl/rdu_reset_sync.sv",
      "build/eco13/source/rtl/rdu_fifo.sv",
      "build/eco13/source/rtl/rdu_map_arbiter.sv",
      "build/eco13/source/rtl/rdu_config.sv",
      "build/eco13/source/rtl/rdu_ingress.sv",
      "build/eco13/source/rtl/rdu_reject.sv",
      "build/eco13/source/rtl/rdu_spine_station.sv",
      "build/eco13/source/rtl/rdu_egress.sv",
      "build/eco13/source/rtl/twill_rdu.sv",
      "build/eco13/source/model/rdu_model_pkg.sv",
      "build/eco13/source/tb/twill_rdu_tb.sv"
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
  "spec": "build/eco13/source/doc/interface.rst",
  "model": "build/eco13/source/model/rdu_model_pkg.sv",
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
