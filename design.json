{
  "top": "oxheart_rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/oxheart_rpe.sv",
    "rtl/rpe_add_skid.sv",
    "rtl/rpe_align_buffer.sv",
    "rtl/rpe_bus_pipeline.sv",
    "rtl/rpe_clock_buffer.sv",
    "rtl/rpe_clock_divider.sv",
    "rtl/rpe_control.sv",
    "rtl/rpe_drop.sv",
    "rtl/rpe_gray_sync.sv",
    "rtl/rpe_handshake.sv",
    "rtl/rpe_loopback.sv",
    "rtl/rpe_map_sequencer.sv",
    "rtl/rpe_pacer.sv",
    "rtl/rpe_port_control.sv",
    "rtl/rpe_psm.sv",
    "rtl/rpe_psm_span.sv",
    "rtl/rpe_receive_enable.sv",
    "rtl/rpe_region_gate.sv",
    "rtl/rpe_reset_sync_async.sv",
    "rtl/rpe_reset_sync_sync.sv",
    "rtl/rpe_rx_read.sv",
    "rtl/rpe_rx_write.sv",
    "rtl/rpe_splice.sv",
    "rtl/rpe_sram_64x64.sv",
    "rtl/rpe_sync_bit.sv",
    "rtl/rpe_transmit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_rx_e",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "clk_rx_w",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_e_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_w_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oxheart_rpe_tb",
    "files": [
      "tb/rpe_tb_pkg.sv",
      "tb/rpe_tb_pcs.sv",
      "tb/rpe_tb_axi_master.sv",
      "tb/rpe_tb_bus_checker.sv",
      "tb/rpe_tb_scoreboard.sv",
      "tb/oxheart_rpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/expect_ring.hex",
      "tests/cases/expect_update.hex",
      "tests/cases/map_ring.hex",
      "tests/cases/map_update.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +rx_period_ns=1.279872",
      "+test=wrap_east +rx_period_ns=1.279872",
      "+test=wrap_west +rx_period_ns=1.279872",
      "+test=steer +rx_period_ns=1.279872",
      "+test=resets +rx_period_ns=1.279872",
      "+test=calendar_switch +rx_period_ns=1.279872",
      "+test=slip +rx_period_ns=1.279872",
      "+test=oam +rx_period_ns=1.279872",
      "+test=stopped_clock +rx_period_ns=1.279872",
      "+test=add_drop +rx_period_ns=1.279872",
      "+test=port_disable +rx_period_ns=1.279872",
      "+test=forced_switch +rx_period_ns=1.279872"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rpe_reference.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/oxheart_rpe_func.sdc",
      "flow/constraints/oxheart_rpe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}