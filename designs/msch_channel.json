{
  "top": "msch_channel",
  "files": [
    "rtl/msch_pkg.sv",
    "rtl/msch_clock_gate.sv",
    "rtl/msch_sram_1r1w.sv",
    "rtl/msch_intake.sv",
    "rtl/msch_queue_state.sv",
    "rtl/msch_mark_unit.sv",
    "rtl/msch_bank_picker.sv",
    "rtl/msch_bank_timers.sv",
    "rtl/msch_channel_picker.sv",
    "rtl/msch_cmd_output.sv",
    "rtl/msch_channel.sv"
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
    "top": "msch_channel_tb",
    "files": [
      "tb/msch_backend.sv",
      "tb/msch_channel_model.sv",
      "tb/msch_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/marking.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=2",
      "+test=stall +seed=4",
      "+test=fullqueue +seed=3",
      "+test=order +seed=4",
      "+test=cap +seed=6",
      "+test=config +seed=7",
      "+test=reset +seed=1",
      "+test=starve +seed=8",
      "+test=blocked +seed=3",
      "+test=random +seed=8",
      "+test=random +seed=10",
      "+test=reset +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msch_ref.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msch_channel/config.mk",
    "sdc": [
      "constraints/msch_channel_900.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_column_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Thread Cluster Memory Scheduling (MICRO 2010), sections on PAR-BS and the meta-controller"
    ]
  }
}
