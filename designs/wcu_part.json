{
  "top": "wcu_part",
  "files": ["rtl/wcu_clock_gate.v", "rtl/wcu_part*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 9.09, "target_ns": 9.09}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "wcu_tb",
    "files": ["rtl/wcu_timeset_ram.v", "rtl/wcu_top*.v", "model/wcu_model.sv", "tb/wcu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": ["+test=windows", "+test=config", "+test=runstop", "+test=reset", "+test=counters",
                 "+test=enables", "+test=random +seed=1", "+test=random +seed=2", "+test=workload",
                 "+test=sweep"]
  },
  "spec": "doc/interface.rst",
  "model": "model/wcu_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/wcu_part/part.mk", "sdc": ["constraints/wcu_part.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
