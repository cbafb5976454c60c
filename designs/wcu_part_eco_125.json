{
  "top": "wcu_part",
  "files": ["build/eco/src/rtl/wcu_clock_gate.v", "build/eco/src/rtl/wcu_part*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.0, "target_ns": 8.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "wcu_part_tb",
    "files": ["build/eco/src/model/wcu_part_model.sv", "build/eco/src/tb/wcu_part_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=reset +seed=1 +period_ns=8.0", "+test=windows +seed=1 +period_ns=8.0", "+test=enables +seed=1 +period_ns=8.0",
                 "+test=random +seed=1 +period_ns=8.0", "+test=random +seed=2 +period_ns=8.0", "+test=random +seed=3 +period_ns=8.0",
                 "+test=workload +seed=1 +period_ns=8.0", "+test=conflict +seed=1 +period_ns=8.0"]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/wcu_part_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/wcu_part/part.mk", "sdc": ["constraints/wcu_part.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
