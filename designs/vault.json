{
  "top": "vault",
  "files": [
    "rtl/common/honeybee_pkg.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sram_1r1w_128x64.sv",
    "rtl/common/sram_1rw_64x256.sv",
    "rtl/common/sram_1rw_64x28.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/vault/cmd_sched.sv",
    "rtl/vault/gray_counter.sv",
    "rtl/vault/lock_table.sv",
    "rtl/vault/rd_convert.sv",
    "rtl/vault/rmw_pipe.sv",
    "rtl/vault/row_chain.sv",
    "rtl/vault/secded_decode.sv",
    "rtl/vault/secded_encode.sv",
    "rtl/vault/vault.sv",
    "rtl/vault/vault_clocks.sv",
    "rtl/vault/vault_egress.sv",
    "rtl/vault/vault_ingress.sv",
    "rtl/vault/vault_ring.sv",
    "rtl/vault/wr_convert.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "honeybee_tb",
    "files": [
      "rtl/top/honeybee.sv",
      "rtl/top/link_rx.sv",
      "rtl/top/link_tx.sv",
      "rtl/top/req_xbar.sv",
      "rtl/top/ring_top.sv",
      "rtl/top/rsp_xbar.sv",
      "rtl/top/spine_stage.sv",
      "rtl/top/top_clock_reset.sv",
      "tb/honeybee_tb_pkg.sv",
      "tb/reference_model_pkg.sv",
      "tb/dram_model.sv",
      "tb/link_agent.sv",
      "tb/ring_host.sv",
      "tb/honeybee_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +verilator+rand+reset+2 +verilator+seed+1",
      "+test=conflicts +verilator+rand+reset+2 +verilator+seed+2",
      "+test=full +verilator+rand+reset+2 +verilator+seed+3",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+4",
      "+test=wake +verilator+rand+reset+2 +verilator+seed+5",
      "+test=ecc +verilator+rand+reset+2 +verilator+seed+6",
      "+test=ring +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+9",
      "+test=workload +verilator+rand+reset+2 +verilator+seed+10",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "instance": "dut.u_vault0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vault_func.sdc",
      "constraints/vault_shift.sdc"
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