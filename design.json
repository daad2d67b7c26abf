{
  "top": "oatmeal_chip",
  "files": [
    "rtl/bch_pkg.sv",
    "rtl/nand_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bch_bm.sv",
    "rtl/bch_chien.sv",
    "rtl/bch_enc.sv",
    "rtl/bch_gearbox.sv",
    "rtl/bch_read_queue.sv",
    "rtl/bch_syn.sv",
    "rtl/buf_ram.sv",
    "rtl/cfg_ring.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_rst_gen.sv",
    "rtl/clk_test_mux.sv",
    "rtl/dec_ctrl.sv",
    "rtl/dly_line.sv",
    "rtl/dly_tap.sv",
    "rtl/hist_ram.sv",
    "rtl/host_if.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/nand_bus.sv",
    "rtl/nand_clk_mux.sv",
    "rtl/nand_phy.sv",
    "rtl/nand_porta.sv",
    "rtl/nand_seq.sv",
    "rtl/oatmeal_chip.sv",
    "rtl/oatmeal_core.sv",
    "rtl/pad_in.sv",
    "rtl/pad_inout.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pulse_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/thr_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_nand",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "oatmeal_tb",
    "files": [
      "tb/bch_ref.sv",
      "tb/bench_pkg.sv",
      "tb/scoreboard_pkg.sv",
      "tb/nand_model.sv",
      "tb/host_model.sv",
      "tb/ring_model.sv",
      "tb/oatmeal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=program",
      "+test=stall",
      "+test=retry",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_nand",
      "+test=reset_host",
      "+test=reset_pad",
      "+test=bist",
      "+test=ring",
      "+test=taps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bch.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/bist.sdc",
      "constraints/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
