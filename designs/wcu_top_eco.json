{
  "top": "wcu_top",
  "files": ["build/eco/src/rtl/wcu_clock_gate.v", "build/eco/src/rtl/wcu_timeset_ram.v", "build/eco/src/rtl/wcu_part*.v", "build/eco/src/rtl/wcu_top*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 9.09, "target_ns": 9.09}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "wcu_tb",
    "files": ["build/eco/src/model/wcu_model.sv", "build/eco/src/tb/wcu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=windows", "+test=config", "+test=runstop", "+test=reset", "+test=counters",
                 "+test=enables", "+test=random +seed=1", "+test=random +seed=2", "+test=workload",
                 "+test=sweep", "+test=status", "+test=eco"]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/wcu_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "wcu_part"],
  "platform": "sky130hd",
  "flow": {"config": "flow/wcu_top/top.mk", "sdc": ["constraints/wcu_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
