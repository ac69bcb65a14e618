# -----------------------------------------------------------------------------
# lira_oct.toml  Sign-off configuration of the lira_oct block
# -----------------------------------------------------------------------------

include = ["signoff/lira_oct.limits.toml", "signoff/feed_points.toml", "signoff/lira_oct_common.toml"]
design  = "design.json"
patience = 4

[vars]
results = "build/lira_oct/orfs/results/asap7/lira_oct/base"
layout  = "build/lira_oct/orfs/results/asap7/lira_oct/eco/6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$layout.odb"
gds   = "$layout.gds"
