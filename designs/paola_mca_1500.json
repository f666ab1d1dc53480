{
  "top": "paola_mca",
  "files": [
    "rtl/paola_schedule_pkg.sv",
    "rtl/grade/paola_grade_pkg.sv",
    "rtl/paola_tables_pkg.sv",
    "rtl/report_pkg.sv",
    "rtl/array_delay_line.sv",
    "rtl/updated_kit/clock_gate.sv",
    "rtl/column_order.sv",
    "rtl/ct_buffer.sv",
    "rtl/ct_issue.sv",
    "rtl/est_rx.sv",
    "rtl/metrics_unit.sv",
    "rtl/paola_mca.sv",
    "rtl/reg_block.sv",
    "rtl/reg_core.sv",
    "rtl/reg_port.sv",
    "rtl/report_descriptor_fifo.sv",
    "rtl/report_sequencer.sv",
    "rtl/report_tone_fifo.sv",
    "rtl/report_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/result_store.sv",
    "rtl/rotation_array.sv",
    "rtl/rotator.sv",
    "rtl/rotator_adder.sv",
    "rtl/rotator_gain.sv",
    "rtl/sort4.sv",
    "rtl/sram_256x64.sv",
    "rtl/subband_average.sv",
    "rtl/sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "paola_mca_tb",
    "files": [
      "tb/paola_mca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=short +seed=2",
      "+test=mix +seed=3",
      "+test=quadrants +seed=4",
      "+test=core_reset +seed=5",
      "+test=cfg_reset +seed=6",
      "+test=config +seed=7",
      "+test=stalls +seed=8",
      "+test=framing +seed=9",
      "+test=regs +seed=10",
      "+test=subbands +seed=11",
      "+test=stalls +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/paola_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/paola_mca.sdc"
    ]
  },
  "goal": {
    "figure": "bench_matrices_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low-complexity Mixed QR Decomposition Architecture for MIMO Detector"
    ]
  }
}
