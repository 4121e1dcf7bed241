{
  "top": "tdec",
  "files": [
    "rtl/tdec_pkg.sv",
    "rtl/tdec_clock_gate.sv",
    "rtl/tdec_sync.sv",
    "rtl/tdec_reset_sync.sv",
    "rtl/tdec_sram.sv",
    "rtl/tdec_unpacker.sv",
    "rtl/tdec_packet_queue.sv",
    "rtl/tdec_return_stack.sv",
    "rtl/tdec_walker.sv",
    "rtl/tdec_formatter.sv",
    "rtl/tdec_channel.sv",
    "rtl/tdec_record_arbiter.sv",
    "rtl/tdec_ahb_slave.sv",
    "rtl/tdec_reg_bank.sv",
    "rtl/tdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=backpressure +case=random_depth32_b +seed=1",
      "+test=ahb +case=format3_subformat2 +seed=2",
      "+test=core_reset +case=random_shallow +seed=3",
      "+test=ahb_reset +case=random_depth16_b +seed=4",
      "+test=reset_min +case=unwind +seed=5",
      "+test=errors +cases=walk_errors,error_with_queued_sync,realign_unknown_format,format3_subformat2,jump_out_of_image,run_off_image_end,branch_below_image,target_beyond_image,count_full +seed=6",
      "+test=stack +cases=stack_depth,random_depth16_a,random_shallow,longjmp +seed=7",
      "+test=disable +case=context_switch +seed=8",
      "+test=review +cases=idle_loop_trap,periodic_sync,sync_after_branches,trap,longjmp,context_switch,unwind,interrupt_before_jump,revisited_stop_address,walk_limit +intact=random_depth32_a +seed=9",
      "+test=recstall,stallhold +seed=10,11",
      "+test=record_base,reset_overlap +cases=indirect_chain,indirect_chain_moved +seed=13,12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
