#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_copies.py  Original and mutated fence copies for the proofs
# -----------------------------------------------------------------------------

# The copies are written into the current folder from the RTL named on the
# command line, with the two clock gates written as the clock enables that
# they implement.
import sys

if len(sys.argv) != 2:
    sys.exit("usage: make_copies.py RTL/lira_fence.sv")
RTL = sys.argv[1]


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit("expected exactly one '%s'" % old.strip())
    return text.replace(old, new)


def base(name):
    text = open(RTL).read()
    # The gate enables must be the ones the enables below stand for
    replace_once(text, ".enable      (insert[i] || update_match[i] || rst),", "")
    replace_once(text, ".enable      (out_load || rst),", "")
    text = replace_once(text, "module lira_fence #(", "module %s #(" % name)
    text = replace_once(text, "    always_ff @(posedge gated_clk) begin",
                        "    always_ff @(posedge clk) if (insert[i] || update_match[i] || rst || scan_en) begin")
    text = replace_once(text, "  always_ff @(posedge out_clk) begin",
                        "  always_ff @(posedge clk) if (out_load || rst || scan_en) begin")
    return text


original = base("fence_original")
open("fence_original.sv", "w").write(original)

# Seed 7 draw, mutant 3: the reset of entry_tail[11] is lost
m3 = base("fence_mutant")
m3 = replace_once(m3, "    logic [4:0] pred;\n",
                  "    logic [4:0] pred;\n"
                  "    logic       tail_kept;\n"
                  "    assign tail_kept = insert[i] ? 1'b1 : (park && tail_match[i]) ? 1'b0 :\n"
                  "                       (update_match[i] && update_reset) ? 1'b1 : entry_tail[i];\n")
m3 = replace_once(m3, "        entry_tail[i]       <= 1'b0;\n",
                  "        entry_tail[i]       <= (i == 11) ? tail_kept : 1'b0;\n")
open("fence_mutant_3.sv", "w").write(m3)

# The same loss on every entry, which covers whichever bit the draw took
m3all = m3.replace("        entry_tail[i]       <= (i == 11) ? tail_kept : 1'b0;\n",
                   "        entry_tail[i]       <= tail_kept;\n")
assert m3all != m3
open("fence_mutant_3_all.sv", "w").write(m3all)

# Default draw, mutant 104: '!update_reset' is 1 for entry 30
m104 = base("fence_mutant")
m104 = replace_once(m104, "      if (update_match[i] && !update_reset) begin",
                    "      if (update_match[i] && !(update_reset && i != 30)) begin")
open("fence_mutant_104.sv", "w").write(m104)

# Control: the change of default draw mutant 94, which the bench catches, moved
# from entry 21 to entry 1 so that a short search reaches it
control = base("fence_mutant")
control = replace_once(control, "             && !(out_valid && out_from_fence && out_index == 5'(i));",
                       "             && !(out_valid && out_from_fence && out_index == 5'(i) && i != 1);")
open("fence_mutant_control.sv", "w").write(control)
