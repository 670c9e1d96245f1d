{
  "top": "rpc_bank",
  "files": [
    "rtl/rpc_bank.sv",
    "rtl/rpc_bank_bist.sv",
    "rtl/rpc_bank_held.sv",
    "rtl/rpc_bank_lines.sv",
    "rtl/rpc_bank_maint.sv",
    "rtl/rpc_bank_miss.sv",
    "rtl/rpc_bank_stage.sv",
    "rtl/rpc_bank_victim.sv",
    "rtl/rpc_secded_dec.sv",
    "rtl/rpc_secded_enc.sv",
    "rtl/rpc_sram_check.sv",
    "rtl/rpc_sram_data.sv",
    "rtl/rpc_sram_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rpc_tb",
    "files": [
      "rtl/rpc_arbiter.sv",
      "rtl/rpc_axi_master.sv",
      "rtl/rpc_clamp.sv",
      "rtl/rpc_clock_gate.sv",
      "rtl/rpc_core_link.sv",
      "rtl/rpc_hint_queue.sv",
      "rtl/rpc_port.sv",
      "rtl/rpc_reset_sync.sv",
      "rtl/rpc_ring_node.sv",
      "rtl/rpc_ring_regs.sv",
      "rtl/rpc_round_robin.sv",
      "rtl/rpc_sequencer.sv",
      "rtl/rpc_spine_column.sv",
      "rtl/rpc_sync.sv",
      "rtl/rpc_top.sv",
      "tb/rpc_tb_pkg.sv",
      "tb/rpc_tb_port.sv",
      "tb/rpc_tb_hint.sv",
      "tb/rpc_tb_l2.sv",
      "tb/rpc_tb_ring.sv",
      "tb/rpc_tb_scoreboard.sv",
      "tb/rpc_tb_test_traffic.sv",
      "tb/rpc_tb_test_order.sv",
      "tb/rpc_tb_test_errors.sv",
      "tb/rpc_tb_test_power.sv",
      "tb/rpc_tb_test_reset.sv",
      "tb/rpc_tb_test_queues.sv",
      "tb/rpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=errors",
      "+test=power",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=queues",
      "+test=hints"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/bank.rst",
  "model": "model/rpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpc_bank.mk",
    "sdc": [
      "constraints/rpc_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Features of applying Hamming codes in organizing self-checking concurrent error detection circuits"
    ]
  }
}
