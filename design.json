{
  "top": "ilminster_corr",
  "files": [
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/code_generator.sv",
    "rtl/context_sched.sv",
    "rtl/corr_engine.sv",
    "rtl/gain_control.sv",
    "rtl/partial_sum.sv",
    "rtl/phase_rotator.sv",
    "rtl/product_unit.sv",
    "rtl/psum_pipeline.sv",
    "rtl/record_merge.sv",
    "rtl/record_queue.sv",
    "rtl/reg_front_end.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/result_buffer.sv",
    "rtl/sine_table.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_accumulator.sv",
    "rtl/time_mark.sv",
    "rtl/ilminster_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.62,
      "target_ns": 9.62
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilminster_corr_tb",
    "files": [
      "tb/models/model_counts.sv",
      "tb/models/sky130_fd_sc_hd__sdlclkp_4.sv",
      "tb/register_host.sv",
      "tb/ilminster_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_reg +seed=3",
      "+test=blank_gain +seed=4",
      "+test=time_marks +seed=5",
      "+test=overflow +seed=6",
      "+test=epoch +seed=7",
      "+test=load_slot +seed=8",
      "+test=bypass_code0 +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/correlator.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": null,
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
