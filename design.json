{
 "top": "ananke_pcs",
 "files": [
  "rtl/ananke_pkg.sv",
  "rtl/rs_gf_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/lane_deskew.sv",
  "rtl/lane_rx.sv",
  "rtl/link_check.sv",
  "rtl/link_merge.sv",
  "rtl/port_regs.sv",
  "rtl/port_reset.sv",
  "rtl/post_fec.sv",
  "rtl/reset_sync.sv",
  "rtl/reset_seen.sv",
  "rtl/rs_chien_forney.sv",
  "rtl/rs_correct.sv",
  "rtl/rs_decoder.sv",
  "rtl/rs_kes.sv",
  "rtl/rs_syndrome.sv",
  "rtl/rx_port.sv",
  "rtl/sram_128x64_1r1w.sv",
  "rtl/sram_32x46_2clk.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_bus.sv",
  "rtl/ananke_pcs.sv",
  "rtl/axi_slave.sv",
  "rtl/clock_ctrl.sv",
  "rtl/gbn_tx.sv",
  "rtl/sram_256x128_1rw.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.888889,
   "target_ns": 0.888889
  },
  {
   "port": "rx_lane_clk[0]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[1]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[2]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[3]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[4]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[5]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[6]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[7]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[8]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[9]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[10]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[11]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[12]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[13]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[14]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "rx_lane_clk[15]",
   "period_ns": 1.2411,
   "target_ns": 1.2411
  },
  {
   "port": "scan_clk",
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
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_lane_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tb",
  "files": [
   "tb/tb_pkg.sv",
   "tb/axi_master.sv",
   "tb/peer_model.sv",
   "tb/xbar_model.sv",
   "tb/ananke_pcs_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=errors",
   "+test=dualloss",
   "+test=credits",
   "+test=replay",
   "+test=registers",
   "+test=vectors",
   "+test=resets",
   "+test=init",
   "+test=align",
   "+test=wrap"
  ],
  "timescale": "1ns/1ps"
 },
 "flow": {
  "config": "flow/ananke_pcs/setup.tcl",
  "sdc": [
   "constraints/ananke_pcs/flow.sdc"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/ananke/link.py",
 "macros": [
  "fakeregfile_32x46",
  "fakeregfile_128x64",
  "fakeram_256x128",
  "rx_port"
 ],
 "platform": "asap7",
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "FEC-ABP: An Adaptive Method for Reducing Data Transmission Latency in HPC Interconnect Networks"
  ]
 }
}
