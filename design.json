{
  "top": "svw",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8888, "target_ns": 0.8888}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "svw_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "timescale": "1ns/1ps", "plusargs": []},
  "spec": "doc/interface.rst",
  "model": "model/svw_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/svw/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_steps_per_cycle", "claimed": 6.0},
  "lineage": {"kind": "own", "documents": []}
}
