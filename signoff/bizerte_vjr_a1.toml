# Revision A1 of bizerte_vjr: A0's layout with the metal-only change of the specification's
# section Respin. Only the design, the files and [frozen] are its own.
include = ["signoff/bizerte_vjr.limits.toml", "signoff/bizerte_vjr.feeds.toml", "signoff/bizerte_vjr.common.toml"]
design = "$a1/design.json"

# Build folders of the two revisions, as eco/eco.mk names them
[vars]
a0 = "build/bizerte_vjr"
a1 = "build/bizerte_vjr_a1"

[files]
synth = "$a1/1_synth.v"
odb = "$a1/9_final.odb"
gds = "$a1/9_final.gds"

[frozen]
start = "$a0/9_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "A1 is made in metal only from A0's final database: spare gates are rewired, and no cell is added, moved or resized"

# A1's bench runs carry rev=a1 (eco/design_a1.py), so the power workload names that run.
[power]
workload = "test=workload,rev=a1"
mode = "func"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
