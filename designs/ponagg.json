{
  "top": "ponagg",
  "files": [
    "rtl/common/ponagg_clock_gate.sv",
    "rtl/common/ponagg_reset_sync.sv",
    "rtl/common/ponagg_sram_sp.sv",
    "rtl/common/ponagg_sram_tp.sv",
    "rtl/common/ponagg_sync.sv",
    "rtl/channel/ponagg_buffer_port.sv",
    "rtl/channel/ponagg_bwmap_walk.sv",
    "rtl/channel/ponagg_channel.sv",
    "rtl/channel/ponagg_channel_config.sv",
    "rtl/channel/ponagg_descriptor_out.sv",
    "rtl/channel/ponagg_event_counter.sv",
    "rtl/channel/ponagg_fragment_writer.sv",
    "rtl/channel/ponagg_hec_decoder.sv",
    "rtl/channel/ponagg_hec_encoder.sv",
    "rtl/channel/ponagg_page_list.sv",
    "rtl/channel/ponagg_portid_lookup.sv",
    "rtl/channel/ponagg_staging_write.sv",
    "rtl/channel/ponagg_upstream.sv",
    "rtl/channel/ponagg_upstream_assembler.sv",
    "rtl/channel/ponagg_upstream_registers.sv",
    "rtl/channel/ponagg_write_queue.sv",
    "rtl/channel/ponagg_xgem_delineator.sv",
    "rtl/top/ponagg.sv",
    "rtl/top/ponagg_apb_slave.sv",
    "rtl/top/ponagg_bonding.sv",
    "rtl/top/ponagg_bonding_arbiter.sv",
    "rtl/top/ponagg_bonding_context.sv",
    "rtl/top/ponagg_bonding_fifo.sv",
    "rtl/top/ponagg_bonding_modify.sv",
    "rtl/top/ponagg_bonding_release.sv",
    "rtl/top/ponagg_bonding_sweeper.sv",
    "rtl/top/ponagg_config_master.sv",
    "rtl/top/ponagg_counter.sv",
    "rtl/top/ponagg_ingress.sv",
    "rtl/top/ponagg_merger.sv",
    "rtl/top/ponagg_port_registers.sv",
    "rtl/top/ponagg_reorder.sv",
    "rtl/top/ponagg_serializer.sv",
    "rtl/top/ponagg_top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/plan.rst",
  "model": "tb/ponagg_tb_pkg.sv",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_carried_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "ponagg_tb",
    "files": [
      "tb/ponagg_tb_pkg.sv",
      "tb/ponagg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=bonding",
      "+test=drops",
      "+test=overload",
      "+test=carried",
      "+test=latency",
      "+test=upstream",
      "+test=ingress",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ponagg_channel"
  ],
  "flow": {
    "config": "flow/ponagg/config.mk",
    "sdc": [
      "constraints/ponagg/func.sdc"
    ]
  }
}
