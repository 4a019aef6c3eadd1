{
  "top": "gather_splitter",
  "files": ["rtl/gather_pkg.sv", "rtl/clock_gate.sv", "rtl/rob_ram.sv", "rtl/frag_table_ram.sv",
            "rtl/frag_intake.sv", "rtl/axi_read_master.sv", "rtl/frag_table.sv", "rtl/reorder_buffer.sv",
            "rtl/delivery.sv", "rtl/gather_way.sv",
            "rtl/reset_pipe.sv", "rtl/cmd_intake.sv", "rtl/stride_walker.sv", "rtl/token_router.sv",
            "rtl/beat_merge.sv", "rtl/return_pipe.sv", "rtl/ahb_registers.sv", "rtl/gather_splitter.sv"],
  "inc": [],
  "clocks": [{"port": "fclk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "frst_n", "active": "low", "sync": true},
  "bench": {"top": "gather_splitter_tb",
            "files": ["tb/gather_tb_pkg.sv", "tb/ahb_master.sv", "tb/axi_memory.sv", "tb/return_client.sv",
                      "tb/scoreboard.sv", "tb/latency_checker.sv", "tb/gather_splitter_tb.sv"],
            "inc": [],
            "seconds": 40,
            "plusargs": ["+test=workload", "+test=stream,latency_stream", "+test=unaligned,same_way,way_turns",
                         "+test=short_bursts,frag_token_race", "+test=mixed,five_tokens", "+test=backpressure",
                         "+test=errors", "+test=registers,idle_lag", "+test=contexts,ar_queue", "+test=wrap", "+test=reset,reset_access,reset_entry",
                         "+test=late_beat,youngest_first,latency_spread,head_load"]},
  "spec": "doc/interface.rst",
  "model": "model/gather_splitter.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28", "gather_way"],
  "platform": "asap7",
  "flow": {"config": "flow/gather_splitter/config.mk", "sdc": ["constraints/gather_splitter.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
