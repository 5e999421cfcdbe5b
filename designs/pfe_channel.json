{
 "top": "pfe_channel",
 "files": [
  "rtl/pfe_baseline.sv",
  "rtl/pfe_channel_regs.sv",
  "rtl/pfe_clock_gate.sv",
  "rtl/pfe_clock_mux.sv",
  "rtl/pfe_histogram.sv",
  "rtl/pfe_lane_rx.sv",
  "rtl/pfe_matched_filter.sv",
  "rtl/pfe_photon_est.sv",
  "rtl/pfe_pileup.sv",
  "rtl/pfe_reset_sync.sv",
  "rtl/pfe_snapshot.sv",
  "rtl/pfe_sram_1p256x48.sv",
  "rtl/pfe_sram_2p256x32.sv",
  "rtl/pfe_sync.sv",
  "rtl/pfe_template.sv",
  "rtl/pfe_channel.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.143,
   "target_ns": 7.143
  },
  {
   "port": "lclk",
   "period_ns": 7.143,
   "target_ns": 7.143
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "achernar_pfe_tb",
  "files": [
   "rtl/pfe_axi_regs.sv",
   "rtl/pfe_clock_reset.sv",
   "rtl/pfe_delay_line.sv",
   "rtl/pfe_rate_counters.sv",
   "rtl/pfe_reg_pipe.sv",
   "rtl/pfe_sram_2p256x16.sv",
   "rtl/achernar_pfe.sv",
   "tb/achernar_pfe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_core,mask_zero_reset",
   "+test=reset_axi,mask_framed",
   "+test=reset_min +seed=1",
   "+test=lanes,start_phase",
   "+test=frm,mask_start",
   "+test=delay",
   "+test=commit,commit_reset",
   "+test=histogram",
   "+test=snapshot",
   "+test=saturation",
   "+test=regs"
  ],
  "instance": "dut.u_channel0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/pfe_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/pfe_channel/config.mk",
  "sdc": [
   "flow/pfe_channel/func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}