#!/usr/bin/env python3
# =============================================================================
# break_reset_gate.py
# Base netlist dump with one counter reset gate turned to OR
# =============================================================================

import sys

source, target = sys.argv[1:3]
flop = 'g_pipe\\[0\\].u_pipe/u_window/err_ack_stale\\[3\\]$_SDFFE_PP0P_'
lines = open(source).read().splitlines()
fields = {line.split('\t')[0]: line.split('\t') for line in lines if not line.startswith('PORT')}
data = [f.split('=', 1)[1] for f in fields[flop][7:] if f.startswith('D=')][0]
broken = None
for name, row in fields.items():
    if any(f == 'Y=' + data for f in row[7:]) and row[1].startswith('AND'):
        row[1] = row[1].replace('AND', 'OR', 1)
        broken = name
if broken is None:
    sys.exit(f'break_reset_gate: no AND gate drives {data}')
with open(target, 'w') as out:
    for line in lines:
        name = line.split('\t')[0]
        out.write(('\t'.join(fields[name]) if name == broken else line) + '\n')
print(f'break_reset_gate: {broken} is now {fields[broken][1]}')
