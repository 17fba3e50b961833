{
  "top": "psw_port",
  "files": ["rtl/psw_pkg.sv", "rtl/lib/*.sv", "rtl/port/*.sv", "rtl/psw_port.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "pclk",     "period_ns": 8.0,   "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_n", "active": "low"}
  ],
  "bench": {
    "top": "psw_tb",
    "files": ["rtl/top/*.sv", "rtl/psw_top.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/*"],
    "instance": "dut.u_port0",
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=routing", "+test=malformed", "+test=port_reset",
                 "+test=core_reset", "+test=credit_bound", "+test=odd_limits", "+test=scan_clocked"]
  },
  "spec": "doc/spec.rst",
  "model": "model/psw_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/psw_port.gen2.sdc"]},
  "goal": {"figure": "macro_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
