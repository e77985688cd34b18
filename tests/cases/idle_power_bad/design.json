{"top": "busy", "files": ["busy.v"], "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}],
 "bench": {"top": "llrb_tb", "files": ["busy_tb.sv"], "inc": [], "data": [], "seconds": 1,
           "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=idle"]}}
