# Revision A0 of bizerte_vjr
include = ["signoff/bizerte_vjr.limits.toml", "signoff/bizerte_vjr.feeds.toml", "signoff/bizerte_vjr.common.toml"]
design = "design.json"

[files]
synth = "build/bizerte_vjr/1_synth.v"
odb = "build/bizerte_vjr/9_final.odb"
gds = "build/bizerte_vjr/9_final.gds"
