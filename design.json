{
  "top": "demod_lane",
  "files": [
    "rtl/apb_if.sv",
    "rtl/carrier.sv",
    "rtl/carrier_facc.sv",
    "rtl/carrier_square.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cmul.sv",
    "rtl/coef_update.sv",
    "rtl/cordic_atan2.sv",
    "rtl/derot_slice.sv",
    "rtl/fft_bf.sv",
    "rtl/fft_fwd.sv",
    "rtl/fft_inv.sv",
    "rtl/fft_sdf_flop.sv",
    "rtl/fft_sdf_sram.sv",
    "rtl/fft_tags.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/intake.sv",
    "rtl/lane_regs.sv",
    "rtl/lane_seq.sv",
    "rtl/perbin.sv",
    "rtl/reset_sync.sv",
    "rtl/sincos_rom.sv",
    "rtl/soft_fifo.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/demod_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_fec",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_lane_tb",
    "files": [
      "tb/demod_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=8psk_tau",
      "+test=oqpsk_phase",
      "+test=stalls +seed=1",
      "+test=full_scale",
      "+test=reset_lane",
      "+test=reset_apb",
      "+test=framing",
      "+test=coef_apb",
      "+test=mode_change",
      "+test=resets_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/demod_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}