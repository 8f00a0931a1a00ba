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
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "msch_channel_tb",
    "files": ["tb/msch_backend.sv", "tb/msch_channel_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/msch_ref.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/msch_channel/config.mk", "sdc": ["constraints/msch_channel.func.sdc"]},
  "goal": {"figure": "bench_hit_column_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Thread Cluster Memory Scheduling (MICRO 2010), sections on PAR-BS and the meta-controller"]}
}
