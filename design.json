{
  "top": "ezhou_ldpc",
  "files": [
    "rtl/ezhou_pkg.sv",
    "rtl/ezhou_gf16_pkg.sv",
    "rtl/ezhou_ring_pkg.sv",
    "rtl/ezhou_async_fifo.sv",
    "rtl/ezhou_bank_ram.sv",
    "rtl/ezhou_check_ram.sv",
    "rtl/ezhou_clock_gate.sv",
    "rtl/ezhou_cnu.sv",
    "rtl/ezhou_cnu_backward.sv",
    "rtl/ezhou_cnu_buffer.sv",
    "rtl/ezhou_cnu_forward.sv",
    "rtl/ezhou_cnu_minima.sv",
    "rtl/ezhou_cnu_search.sv",
    "rtl/ezhou_core.sv",
    "rtl/ezhou_crossbar.sv",
    "rtl/ezhou_ldpc.sv",
    "rtl/ezhou_loader.sv",
    "rtl/ezhou_mirror_transfer.sv",
    "rtl/ezhou_output.sv",
    "rtl/ezhou_regs.sv",
    "rtl/ezhou_reset_sync.sv",
    "rtl/ezhou_ring_interface.sv",
    "rtl/ezhou_ring_node.sv",
    "rtl/ezhou_scheduler.sv",
    "rtl/ezhou_sync2.sv",
    "rtl/ezhou_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ezhou_ldpc_tb",
    "files": [
      "tb/ezhou_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=stress +seed=2",
      "+test=limit +seed=3",
      "+test=malformed +seed=4",
      "+test=ring +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=both_resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ezhou_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ezhou_ldpc_func.sdc"
    ]
  },
  "goal": {
    "figure": "unit_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}