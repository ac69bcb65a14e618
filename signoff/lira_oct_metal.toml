# -----------------------------------------------------------------------------
# lira_oct_metal.toml  Sign-off of a metal-only change on the base
# -----------------------------------------------------------------------------

# A metal-only change is the base layout of make eco with the patch of
# make metal-eco wired onto its spare cells. The RTL, model and bench are the
# project's, with the change made in them; make metal-synth gives the netlist.
include = ["signoff/lira_oct.limits.toml", "signoff/feed_points.toml", "signoff/lira_oct_common.toml"]
name    = "lira_oct"
design  = "design.json"
patience = 4

[vars]
base   = "build/lira_oct/orfs/results/asap7/lira_oct/eco/6_final"
layout = "build/lira_oct/orfs/results/asap7/lira_oct/metal/6_final"

[files]
synth = "build/lira_oct/metal_synth/orfs/results/asap7/lira_oct/base/1_2_yosys.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# -----------------------------------------------------------------------------
# Base layers
# -----------------------------------------------------------------------------

# Every cell, fill and base mask stays as the base placed it, and so do V6
# and M7, which carry the top level's buses and grid. M1 is not held: the V1
# vias to the used spares' pins change it.
[frozen]
start  = "$base.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7"]
reason = "metal-only change on the base masks"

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
