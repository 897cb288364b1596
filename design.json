{
  "top": "sora_lct",
  "files": [
    "rtl/sora_clock_gate.sv",
    "rtl/sora_sync.sv",
    "rtl/sora_reset_sync.sv",
    "rtl/sora_reset_sample.sv",
    "rtl/sora_core_reset.sv",
    "rtl/sora_sram_512x32.sv",
    "rtl/sora_sram_256x32.sv",
    "rtl/sora_secded_encode.sv",
    "rtl/sora_secded_decode.sv",
    "rtl/sora_gem_fifo.sv",
    "rtl/sora_stub_in.sv",
    "rtl/sora_align.sv",
    "rtl/sora_config.sv",
    "rtl/sora_copad.sv",
    "rtl/sora_lookup.sv",
    "rtl/sora_match.sv",
    "rtl/sora_lct_builder.sv",
    "rtl/sora_lct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "clk_gem",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_gem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sora_lct_tb",
    "files": [
      "tests/tb/sora_lct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=config",
      "+test=tables",
      "+test=review",
      "+test=reset_core",
      "+test=reset_gem",
      "+test=align",
      "+test=align_phase2",
      "+test=bc0",
      "+test=strobe",
      "+test=fifo"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tests/model/sora_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sora_match"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sora_lct/config.mk",
    "sdc": [
      "constraints/sora_lct.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
