{
  "top": "dce",
  "files": [
    "build/eco_errors/source/rtl/dce.sv",
    "build/eco_errors/source/rtl/dce_bbox.sv",
    "build/eco_errors/source/rtl/dce_clock_gate.sv",
    "build/eco_errors/source/rtl/dce_clock_mux.sv",
    "build/eco_errors/source/rtl/dce_config.sv",
    "build/eco_errors/source/rtl/dce_fetch.sv",
    "build/eco_errors/source/rtl/dce_halo.sv",
    "build/eco_errors/source/rtl/dce_mac.sv",
    "build/eco_errors/source/rtl/dce_psum.sv",
    "build/eco_errors/source/rtl/dce_requant.sv",
    "build/eco_errors/source/rtl/dce_reset_sync.sv",
    "build/eco_errors/source/rtl/dce_sampler.sv",
    "build/eco_errors/source/rtl/dce_seq.sv",
    "build/eco_errors/source/rtl/dce_sram_halo.sv",
    "build/eco_errors/source/rtl/dce_sram_psum.sv",
    "build/eco_errors/source/rtl/dce_stream.sv",
    "build/eco_errors/source/rtl/dce_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dce_tb",
    "files": [
      "build/eco_errors/source/tb/dce_tb_pkg.sv",
      "build/eco_errors/source/tb/models/fakeram_256x64.sv",
      "build/eco_errors/source/tb/models/fakeregfile_64x64.sv",
      "build/eco_errors/source/tb/models/icg_asap7.sv",
      "build/eco_errors/source/tb/models/asap7_cells.sv",
      "build/eco_errors/source/tb/dce_tb_macro_clocks.sv",
      "build/eco_errors/source/tb/dce_tb_axi_memory.sv",
      "build/eco_errors/source/tb/dce_tb_stream_sink.sv",
      "build/eco_errors/source/tb/dce_tb_ahb_master.sv",
      "build/eco_errors/source/tb/dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +second_latency=72",
      "+test=jobs +case=onepass +seed=1",
      "+test=jobs +case=channels32 +seed=2",
      "+test=jobs +case=quadrant +seed=3",
      "+test=jobs +case=border +seed=4",
      "+test=jobs +case=extremes +seed=5 +stalls=0",
      "+test=jobs +case=box32 +seed=6",
      "+test=errors +case=errors +seed=7 +offset_case=offset_errors +fill_case=fill_errors",
      "+test=registers +case=small +seed=8",
      "+test=core_reset +case=small +seed=9",
      "+test=reset_pulses +case=small +seed=10",
      "+test=fabric_reset +case=small +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dce_func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles",
    "claimed": 576
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "D2CIM: A 28nm 53.3 TFLOPS/W Decoding Digital CIM Macro for Efficient FlashMLA-based LLM Inference, Section III.A"
    ]
  }
}
