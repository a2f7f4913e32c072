{
  "top": "rib_partition",
  "files": [
    "build/eco1/source/rtl/rib_pkg.sv",
    "build/eco1/source/rtl/rib_input_buffer.sv",
    "build/eco1/source/rtl/rib_clock_gate.sv",
    "build/eco1/source/rtl/rib_sram_256x64.sv",
    "build/eco1/source/rtl/rib_beat_decode.sv",
    "build/eco1/source/rtl/rib_transform.sv",
    "build/eco1/source/rtl/rib_cordic.sv",
    "build/eco1/source/rtl/rib_quantize.sv",
    "build/eco1/source/rtl/rib_lane.sv",
    "build/eco1/source/rtl/rib_bank_switch.sv",
    "build/eco1/source/rtl/rib_bank_queue.sv",
    "build/eco1/source/rtl/rib_bank.sv",
    "build/eco1/source/rtl/rib_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tarbert_rib_tb",
    "files": [
      "build/eco1/source/rtl/rib_sync.sv",
      "build/eco1/source/rtl/rib_reset_sync.sv",
      "build/eco1/source/rtl/rib_clock_mux.sv",
      "build/eco1/source/rtl/rib_clock_forward.sv",
      "build/eco1/source/rtl/rib_shift_clock.sv",
      "build/eco1/source/rtl/rib_fifo_ram_128x64.sv",
      "build/eco1/source/rtl/rib_ingest.sv",
      "build/eco1/source/rtl/rib_ingest_fifo.sv",
      "build/eco1/source/rtl/rib_lane_sync.sv",
      "build/eco1/source/rtl/rib_voq.sv",
      "build/eco1/source/rtl/rib_crossbar.sv",
      "build/eco1/source/rtl/rib_frame_ctrl.sv",
      "build/eco1/source/rtl/rib_readout.sv",
      "build/eco1/source/rtl/rib_status.sv",
      "build/eco1/source/rtl/rib_scan_retime.sv",
      "build/eco1/source/rtl/tarbert_rib.sv",
      "tb/bench_support.sv",
      "tb/clock_source.sv",
      "tb/ingest_source.sv",
      "tb/readout_sink.sv",
      "tb/shift_clock_monitor.sv",
      "tb/tarbert_rib_tb.sv"
    ],
    "inc": [],
    "data": ["build/eco1/source/tests/cases"],
    "seconds": 16,
    "instance": "dut.u_partition0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco1/source/tests/cases",
      "+test=geometry +cases=build/eco1/source/tests/cases",
      "+test=ties +cases=build/eco1/source/tests/cases",
      "+test=config +cases=build/eco1/source/tests/cases",
      "+test=readout +cases=build/eco1/source/tests/cases",
      "+test=markers +cases=build/eco1/source/tests/cases",
      "+test=ingest_reset +cases=build/eco1/source/tests/cases",
      "+test=core_reset +cases=build/eco1/source/tests/cases",
      "+test=status +cases=build/eco1/source/tests/cases",
      "+test=shift +cases=build/eco1/source/tests/cases",
      "+test=geometry +case=body +cases=build/eco1/source/tests/cases",
      "+test=markers +case=body_markers +cases=build/eco1/source/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/source/model/rib_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rib_partition/config.mk", "sdc": ["constraints/rib_partition/flow.sdc"]},
  "goal": {"figure": "bench_points_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
