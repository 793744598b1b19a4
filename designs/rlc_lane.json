{
  "top": "rlc_lane",
  "files": ["rtl/rlc_pkg.sv", "rtl/lib/*.sv", "rtl/mem/mem_stage.sv", "rtl/mem/mem_grant_queue.sv", "rtl/lane/*.sv", "rtl/rlc_lane.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rlc_array_tb",
    "files": ["rtl/mem/mem_payload_bank.sv", "rtl/mem/mem_context.sv", "rtl/mem/mem_descriptor.sv", "rtl/spine/*.sv", "rtl/rlc_array.sv", "tb/rlc_array_tb.sv"],
    "instance": "dut.u_lane0",
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency+flush", "+test=backpressure", "+test=stall+share_p1+fill_turns", "+test=small", "+test=resets +verilator+rand+reset+2 +verilator+seed+7", "+test=segment+flushin+conf_first_beat", "+test=order+padding_order+share_s3+longsdu", "+test=wrap+ring+snwrap12+ring_reset_command", "+test=bearers+share_s2", "+test=held+share_s4", "+test=flush_held+share_flush"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rlc_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/rlc_lane/config.mk", "sdc": ["constraints/rlc_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
