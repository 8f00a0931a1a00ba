{
  "top": "msch",
  "files": [
    "rtl/msch_pkg.sv",
    "rtl/msch_sync.sv",
    "rtl/msch_reset_sync.sv",
    "rtl/msch_clock_gate.sv",
    "rtl/msch_sram_1r1w.sv",
    "rtl/msch_intake.sv",
    "rtl/msch_queue_state.sv",
    "rtl/msch_mark_unit.sv",
    "rtl/msch_bank_picker.sv",
    "rtl/msch_bank_timers.sv",
    "rtl/msch_channel_picker.sv",
    "rtl/msch_cmd_output.sv",
    "rtl/msch_channel.sv",
    "rtl/msch_apb_regs.sv",
    "rtl/msch_cfg_crossing.sv",
    "rtl/msch_column.sv",
    "rtl/msch_load_combine.sv",
    "rtl/msch_batch_ctrl.sv",
    "rtl/msch_rank_sorter.sv",
    "rtl/msch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "msch_tb",
    "files": [
      "tb/msch_backend.sv",
      "tb/msch_apb_master.sv",
      "tb/msch_channel_model.sv",
      "tb/msch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=full",
      "+test=timeout +then=timeout_values",
      "+test=cap1",
      "+test=cap7 +then=tccd",
      "+test=config",
      "+test=turnaround",
      "+test=load",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msch_ref.py",
  "macros": [
    "msch_channel",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msch/config.mk",
    "sdc": [
      "constraints/msch_900.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turnover_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Thread Cluster Memory Scheduling (MICRO 2010), sections on PAR-BS and the meta-controller"
    ]
  }
}
