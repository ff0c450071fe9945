{
  "top": "oct_slice",
  "files": [
    "build/eco4/src/rtl/common/oct_pkg.sv",
    "build/eco4/src/rtl/common/oct_clock_buffer.sv",
    "build/eco4/src/rtl/common/oct_clock_gate.sv",
    "build/eco4/src/rtl/common/oct_reset_sync.sv",
    "build/eco4/src/rtl/common/oct_sram_1r1w.sv",
    "build/eco4/src/rtl/common/oct_sync_2ff.sv",
    "build/eco4/src/rtl/slice/oct_slice.sv",
    "build/eco4/src/rtl/slice/oct_slice_clear.sv",
    "build/eco4/src/rtl/slice/oct_slice_config.sv",
    "build/eco4/src/rtl/slice/oct_slice_counters.sv",
    "build/eco4/src/rtl/slice/oct_slice_decode.sv",
    "build/eco4/src/rtl/slice/oct_slice_in_queue.sv",
    "build/eco4/src/rtl/slice/oct_slice_out_queue.sv",
    "build/eco4/src/rtl/slice/oct_slice_record.sv",
    "build/eco4/src/rtl/slice/oct_slice_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oct_top_tb",
    "files": [
      "build/eco4/src/rtl/top/oct_cmpl_merge.sv",
      "build/eco4/src/rtl/top/oct_cmpl_output.sv",
      "build/eco4/src/rtl/top/oct_desc_dispatch.sv",
      "build/eco4/src/rtl/top/oct_desc_input.sv",
      "build/eco4/src/rtl/top/oct_gate_control.sv",
      "build/eco4/src/rtl/top/oct_reg_core.sv",
      "build/eco4/src/rtl/top/oct_reg_host.sv",
      "build/eco4/src/rtl/top/oct_return_station.sv",
      "build/eco4/src/rtl/top/oct_slice_station.sv",
      "build/eco4/src/rtl/top/oct_top.sv",
      "build/eco4/src/tb/oct_ref_model.sv",
      "build/eco4/src/tb/oct_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets +seed=3",
      "+test=crossing +seed=4",
      "+test=drop_seen +seed=5",
      "+test=fairness +seed=6",
      "+test=merge_toggle +seed=7",
      "+test=merge_deep +seed=8",
      "+test=merge_held +seed=9",
      "+test=register_port +seed=10"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco4/src/tb/oct_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco/eco4.mk",
    "sdc": [
      "constraints/oct_slice_1200/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
