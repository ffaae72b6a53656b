{
  "top": "xch_link",
  "files": [
    "rtl/link/xch_link_pkg.sv",
    "rtl/common/xch_sync.sv",
    "rtl/common/xch_rst_sync.sv",
    "rtl/common/xch_icg.sv",
    "rtl/link/xch_clk_gfmux.sv",
    "rtl/link/xch_cdc_bundle.sv",
    "rtl/link/xch_crc32_next.sv",
    "rtl/link/xch_tx_fifo.sv",
    "rtl/link/xch_framer.sv",
    "rtl/link/xch_rx_align.sv",
    "rtl/link/xch_rx_check.sv",
    "rtl/link/xch_rx_fifo.sv",
    "rtl/link/xch_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tx_clk_r1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tx_clk_r2",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "rx_clk_r1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk_r2",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abaya_xch_tb",
    "files": [
      "rtl/common/xch_clk_testmux.sv",
      "rtl/top/xch_pkg.sv",
      "rtl/top/xch_ram_2p128x64.sv",
      "rtl/top/xch_ram_256x64.sv",
      "rtl/top/xch_ram_256x128.sv",
      "rtl/top/xch_bank.sv",
      "rtl/top/xch_sched.sv",
      "rtl/top/xch_mask.sv",
      "rtl/top/xch_rd_xbar.sv",
      "rtl/top/xch_wr_stream.sv",
      "rtl/top/xch_wr_arb.sv",
      "rtl/top/xch_wr_xbar.sv",
      "rtl/top/xch_credit.sv",
      "rtl/top/xch_loc.sv",
      "rtl/top/xch_regs.sv",
      "rtl/top/xch_apb.sv",
      "rtl/top/xch_seq.sv",
      "rtl/top/abaya_xch.sv",
      "tb/xch_ref_pkg.sv",
      "tb/xch_tb_pkg.sv",
      "tb/xch_tb_env_pkg.sv",
      "tb/xch_link_model.sv",
      "tb/xch_loc_model.sv",
      "tb/abaya_xch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_link_xp",
    "plusargs": [
      "+test=workload",
      "+test=idle +apb_ns=2.5",
      "+test=merge +lockstep +seed=3 +apb_ns=2.5",
      "+test=skew +async +seed=4 +apb_ns=2.5",
      "+test=wake +seed=5 +apb_ns=2.5",
      "+test=rate +seed=6 +apb_ns=2.5",
      "+test=errors +seed=7 +apb_ns=2.5",
      "+test=apb +seed=8",
      "+test=reset_core +seed=9 +apb_ns=2.5",
      "+test=reset_apb +seed=10 +apb_ns=2.5",
      "+test=reset_port +async +seed=11 +apb_ns=2.5",
      "+test=reset_all +seed=12 +apb_ns=2.5 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/xch_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_link.mk",
    "sdc": [
      "constraints/xch_link.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
