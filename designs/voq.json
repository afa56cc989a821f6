{
  "top": "voq",
  "files": ["rtl/voq_pkg.sv", "rtl/port_pkg.sv", "rtl/secded_pkg.sv", "rtl/axi_lite_slave.sv", "rtl/cell_fifo.sv", "rtl/deq_sched.sv", "rtl/dequeue_path.sv", "rtl/enqueue_path.sv", "rtl/frame_pack.sv", "rtl/free_cache.sv", "rtl/head_state.sv", "rtl/index_buffer.sv", "rtl/index_queue.sv", "rtl/index_store.sv", "rtl/onehot_select.sv", "rtl/init_pass.sv", "rtl/port_admit.sv", "rtl/port_ingress.sv", "rtl/port_regs.sv", "rtl/ram_2048x39.sv", "rtl/ram_256x64.sv", "rtl/ram_64x256.sv", "rtl/read_buffer.sv", "rtl/reg_router.sv", "rtl/reg_stage.sv", "rtl/regfile_64x64.sv", "rtl/reset_sync.sv", "rtl/rotate_pick.sv", "rtl/rr_pick.sv", "rtl/secded_decode.sv", "rtl/sync_bit.sv", "rtl/tail_state.sv", "rtl/top_regs.sv", "rtl/voq.sv", "rtl/voq_port.sv", "rtl/write_arbiter.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889}, {"port": "cfg_clk", "period_ns": 1.7778, "target_ns": 1.7778}, {"port": "mac_clk0", "period_ns": 2.56, "target_ns": 2.56}, {"port": "mac_clk1", "period_ns": 2.56, "target_ns": 2.56}, {"port": "mac_clk2", "period_ns": 2.56, "target_ns": 2.56}, {"port": "mac_clk3", "period_ns": 2.56, "target_ns": 2.56}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}, {"port": "mac_rst_n0", "active": "low", "sync": false}, {"port": "mac_rst_n1", "active": "low", "sync": false}, {"port": "mac_rst_n2", "active": "low", "sync": false}, {"port": "mac_rst_n3", "active": "low", "sync": false}],
  "bench": {"top": "voq_tb", "files": ["tb/voq_tb_pkg.sv", "tb/watchdog.sv", "tb/mac_driver.sv", "tb/mem_model.sv", "tb/fabric_model.sv", "tb/axi_driver.sv", "tb/scoreboard.sv", "tb/frame_owner.sv", "tb/grant_monitor.sv", "tb/voq_tb.sv"], "inc": ["tb"], "data": ["tests/cases"], "seconds": 40, "plusargs": ["+test=workload", "+test=in_phase", "+test=tail_drop", "+test=flush", "+test=spill", "+test=spill_fill +seed=4", "+test=backlog", "+test=registers", "+test=random +seed=1 +trials=2", "+test=reset_core", "+test=reset_mac", "+test=reset_all"]},
  "spec": "doc/interface.rst",
  "model": "model/voq_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x64", "fakeram7_2048x39", "voq_port"],
  "platform": "asap7",
  "flow": {"config": "flow/voq/config.mk", "sdc": ["constraints/voq_flow.sdc", "constraints/voq.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
