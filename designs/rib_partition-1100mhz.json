{
  "top": "rib_partition",
  "files": [
    "rtl/rib_pkg.sv",
    "rtl/rib_input_buffer.sv",
    "rtl/rib_clock_gate.sv",
    "rtl/rib_sram_256x64.sv",
    "rtl/rib_beat_decode.sv",
    "rtl/rib_transform.sv",
    "rtl/rib_cordic.sv",
    "rtl/rib_quantize.sv",
    "rtl/rib_lane.sv",
    "rtl/rib_bank_switch.sv",
    "rtl/rib_bank_queue.sv",
    "rtl/rib_bank.sv",
    "rtl/rib_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tarbert_rib_tb",
    "files": [
      "rtl/rib_sync.sv",
      "rtl/rib_reset_sync.sv",
      "rtl/rib_clock_mux.sv",
      "rtl/rib_clock_forward.sv",
      "rtl/rib_shift_clock.sv",
      "rtl/rib_fifo_ram_128x64.sv",
      "rtl/rib_ingest.sv",
      "rtl/rib_ingest_fifo.sv",
      "rtl/rib_lane_sync.sv",
      "rtl/rib_voq.sv",
      "rtl/rib_crossbar.sv",
      "rtl/rib_frame_ctrl.sv",
      "rtl/rib_readout.sv",
      "rtl/rib_status.sv",
      "rtl/rib_scan_retime.sv",
      "rtl/tarbert_rib.sv",
      "tb/bench_support.sv",
      "tb/clock_source.sv",
      "tb/ingest_source.sv",
      "tb/readout_sink.sv",
      "tb/shift_clock_monitor.sv",
      "tb/tarbert_rib_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 16,
    "instance": "dut.u_partition0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=ties",
      "+test=config",
      "+test=readout",
      "+test=markers",
      "+test=ingest_reset",
      "+test=core_reset",
      "+test=status",
      "+test=shift",
      "+test=phase_locked",
      "+test=lagging"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rib_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rib_partition/config.mk", "sdc": ["constraints/rib_partition/flow.sdc"]},
  "goal": {"figure": "bench_points_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
