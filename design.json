{
  "top": "glacier_demod",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_controller.sv",
    "rtl/ram_1p_256x64.sv",
    "rtl/ram_2p_256x32.sv",
    "rtl/halfband_decimator.sv",
    "rtl/normalizer.sv",
    "rtl/front_end.sv",
    "rtl/sample_crossing.sv",
    "rtl/ring_writer.sv",
    "rtl/sine_rom.sv",
    "rtl/table_oscillator.sv",
    "rtl/dechirp.sv",
    "rtl/replay.sv",
    "rtl/twiddle_rom.sv",
    "rtl/product_sum_csa.sv",
    "rtl/square_sum_csa.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/peak_detector.sv",
    "rtl/burst_state_port.sv",
    "rtl/scheduler.sv",
    "rtl/reciprocal_rom.sv",
    "rtl/refine_rom.sv",
    "rtl/carry_save_tree.sv",
    "rtl/burst_tracker.sv",
    "rtl/preamble_search.sv",
    "rtl/config_output.sv",
    "rtl/glacier_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_smp",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "glacier_demod_tb",
    "files": [
      "tb/glacier_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=sf7_basic +spacing=20 +ready_stall=3",
      "+case=preamble_phases +spacing=19",
      "+case=back_to_back +spacing=20",
      "+case=sf9_sweep +spacing=21",
      "+case=reset_smp +spacing=14",
      "+case=reset_core +spacing=14 +ready_stall=3",
      "+case=sf_change +spacing=20 +capture",
      "+case=output_full +spacing=20",
      "+case=overrun +spacing=20",
      "+case=input_drops +spacing=5",
      "+case=workload +spacing=32",
      "+case=half_bin +spacing=21"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/glacier_demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft512_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Detector de señales satelitales en VHDL",
      "Diseño de un receptor DVB-S en VHDL utilizando las herramientas del entorno MATLAB/Simulink"
    ]
  }
}
