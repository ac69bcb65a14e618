# -----------------------------------------------------------------------------
# lira_oct_eco.toml  Sign-off of the metal-only error-counter clear
# -----------------------------------------------------------------------------

# Release 1.2 is release 1.1's layout with the error-counter clear wired onto
# its spare cells. The RTL, model and bench are the release 1.1 files with
# the patches of eco/ applied, in build/lira_oct/eco_src.
include = ["signoff/lira_oct.limits.toml", "signoff/feed_points.toml", "signoff/lira_oct_common.toml"]
name    = "lira_oct"
design  = "build/lira_oct/eco_src/design.json"
patience = 4

[vars]
base   = "build/lira_oct/orfs/results/asap7/lira_oct/eco/6_final"
layout = "build/lira_oct/orfs/results/asap7/lira_oct/metal/6_final"

[files]
synth = "build/lira_oct/eco_synth/orfs/results/asap7/lira_oct/base/1_2_yosys.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# -----------------------------------------------------------------------------
# Base layers
# -----------------------------------------------------------------------------

# Every cell, fill and base mask stays as release 1.1 placed it, and so do V6
# and M7, which carry the top level's buses and grid. M1 is not held: the V1
# vias to the used spares' pins change it.
[frozen]
start  = "$base.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7"]
reason = "metal-only change on the base masks of release 1.1"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added_less_removed"
value  = "cells_added - cells_removed"
min    = 0
max    = 0
