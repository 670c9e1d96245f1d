{
  "top": "rpc_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9434, "target_ns": 0.9434},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rpc_tb",
    "files": ["tb/rpc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/rpc_top.mk", "sdc": ["constraints/rpc_top.func.sdc", "constraints/rpc_top.shift.sdc"]},
  "goal": {"figure": "bench_hit_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Features of applying Hamming codes in organizing self-checking concurrent error detection circuits"]}
}
