{
  "top": "fault_stall_queue",
  "files": [
    "rtl/fsq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/context_tracker.sv",
    "rtl/csr_port.sv",
    "rtl/csr_registers.sv",
    "rtl/egress.sv",
    "rtl/fault_stall_queue.sv",
    "rtl/fifo.sv",
    "rtl/free_pool.sv",
    "rtl/ingress.sv",
    "rtl/lowest_one.sv",
    "rtl/page_request_unit.sv",
    "rtl/register_slice.sv",
    "rtl/release_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/stall_buffer.sv",
    "rtl/stream_context.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8696,
      "target_ns": 0.8696
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fault_stall_queue_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/axi_write_checker.sv",
      "tb/dma_master.sv",
      "tb/tlb_responder.sv",
      "tb/page_responder.sv",
      "tb/noc_slave.sv",
      "tb/register_requester.sv",
      "tb/reference_model.sv",
      "tb/fault_stall_queue_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,park_release,park_mixed",
      "+test=abort_order,park_one_beat",
      "+test=hazards,park_one_beat +mode=turns",
      "+test=groups,group_window,group_rate",
      "+test=limits",
      "+test=registers,park_one_beat +mode=turns +page_writes=3",
      "+test=reset_core,reset_ack,park_one_beat +mode=turns +turn_streams=16 +page_writes=4 +turn_draw=1",
      "+test=reset_reg,reset_race",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=random,reset_ack_random +seed=1",
      "+test=random,reset_ack_random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
