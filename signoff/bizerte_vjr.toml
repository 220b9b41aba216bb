# Revision A0 of bizerte_vjr
include = ["signoff/bizerte_vjr.limits.toml", "signoff/bizerte_vjr.feeds.toml", "signoff/bizerte_vjr.common.toml"]
design = "design.json"

[files]
synth = "build/bizerte_vjr/1_synth.v"
odb = "build/bizerte_vjr/9_final.odb"
gds = "build/bizerte_vjr/9_final.gds"

# Power over the window in which the workload run measures its throughput, 26 periods of
# 320 descriptors that start and end at the same occupancy. The bench prints the window's
# first and last edge in ns as the two FIGURE lines named here.
[power]
workload = "test=workload"
mode = "func"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
