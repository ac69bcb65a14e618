#!/usr/bin/env python3
# =============================================================================
# derive_patch.py
# Error-counter clear mapped onto the base layout's spare cells
# =============================================================================
"""Finds the nets of the base layout that the error-counter clear needs, maps
the new logic onto free spare cells, checks the patched netlist against the
changed registers' next-state functions, and writes the patch for
metal_eco.tcl.

usage: derive_patch.py DUMP LIBERTY_DIR PATCH_TCL REPORT
"""

import gzip
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(100000)

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
REACH_UM = 30.0
DRIVER_REACH_UM = 25.0
STROBE_REACH_UM = 24.0
RING_REACH_UM = 50.0
DBU = 1000.0

CORE_PORT = 'u_ring_node/u_core_port/'
RING_NODE = 'u_ring_node/'
COUNTERS = ['err_ack_stale', 'err_ack_ahead', 'err_ack_disabled', 'err_op_disabled']
RESET_SUPPORT = {'u_core_reset/_1_', 'rst_core_n', 'test_mode'}
LOADS_PER_DRIVER = 11


def fail(message):
    print(f'derive_patch: FAIL {message}')
    sys.exit(1)


def esc(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def unesc(name):
    return name.replace('\\[', '[').replace('\\]', ']')


# =============================================================================
# Liberty functions
# =============================================================================

def load_functions(lib_dir):
    cells = {}
    files = sorted(Path(lib_dir).glob('asap7sc7p5t_*_RVT_TT_nldm_*.lib*'))
    if not files:
        fail(f'no RVT TT Liberty in {lib_dir}')
    for path in files:
        opener = gzip.open if path.suffix == '.gz' else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+?)_R"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 4000].split('timing')[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)', head)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def family(master):
    return re.sub(r'_(R|L|SL)$', '', master)


def evaluate_function(function, values):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z]\w*)\b', lambda m: f'v["{m.group(1)}"]', expression)
    return eval(expression, {'v': values}) & MASK


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, dump, cells):
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for line in open(dump):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'PORT':
                if fields[2] == 'INPUT':
                    self.driver[fields[3]] = ('PORT', fields[1])
                continue
            name, master = fields[0], fields[1]
            box = [int(v) for v in fields[2:6]]
            pins = dict(f.split('=', 1) for f in fields[7:])
            self.insts[name] = {'master': master, 'box': box, 'status': fields[6], 'pins': pins}
            lib = cells.get(family(master), {})
            for pin, net in pins.items():
                if lib.get(pin, (None,))[0] == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.insts:
            fail(f'no instance in {dump}')

    def lib(self, name):
        return self.cells.get(family(self.insts[name]['master']))

    def combinational(self, name):
        master = family(self.insts[name]['master'])
        lib = self.cells.get(master)
        if not lib or master.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'TIE')):
            return False
        return all(f for d, f in lib.values() if d == 'output')

    def location(self, name):
        box = self.insts[name]['box']
        return ((box[0] + box[2]) / 2 / DBU, (box[1] + box[3]) / 2 / DBU)

    def inputs(self, name):
        lib = self.lib(name)
        return {p: n for p, n in self.insts[name]['pins'].items() if lib.get(p, (None,))[0] == 'input'}

    def support(self, net, seen=None):
        if seen is None:
            seen = set()
        if net in seen:
            return set()
        seen.add(net)
        source = self.driver.get(net)
        if source is None or source[0] == 'PORT' or not self.combinational(source[0]):
            if source and source[0] != 'PORT' and family(self.insts[source[0]]['master']).startswith('TIE'):
                return set()
            return {net}
        result = set()
        for pin_net in self.inputs(source[0]).values():
            result |= self.support(pin_net, seen)
        return result

    def value(self, net, env, memo, override=None):
        if override and net in override:
            return override[net]
        if net in env:
            return env[net]
        if net in memo:
            return memo[net]
        source = self.driver.get(net)
        if source is None or source[0] == 'PORT':
            raise KeyError(f'free net {net}')
        name, pin = source
        master = family(self.insts[name]['master'])
        if master.startswith('TIEHI'):
            return MASK
        if master.startswith('TIELO'):
            return 0
        if not self.combinational(name):
            raise KeyError(f'register output {net} not in env')
        values = {p: self.value(n, env, memo, override) for p, n in self.inputs(name).items()}
        result = evaluate_function(self.lib(name)[pin][1], values)
        memo[net] = result
        return result


def random_env(nets, address=()):
    """Random register values; an address bus (QN nets, bit 0 first) takes
    the mapped register addresses in most patterns, so that rare decodes are
    exercised."""
    env = {n: random.getrandbits(PATTERNS) for n in sorted(nets)}
    if address:
        values = [random.choice((0x00, 0x01, 0x02, 0x03) + tuple(range(0x10, 0x18)))
                  if random.random() < 0.85 else random.getrandbits(len(address)) for _ in range(PATTERNS)]
        for bit, net in enumerate(address):
            word = 0
            for j, value in enumerate(values):
                if not (value >> bit) & 1:
                    word |= 1 << j
            env[net] = word
    return env


def q_net(netlist, register):
    pins = netlist.insts[register]['pins']
    return pins.get('QN') or pins.get('Q')


def find_register(netlist, prefix):
    hits = [n for n in netlist.insts if unesc(n).startswith(prefix + '$')]
    if len(hits) != 1:
        fail(f'register {prefix}: {len(hits)} matches')
    return hits[0]


def find_nets(netlist, scope, variables, target, env):
    """Nets in scope whose function of the variables equals target."""
    hits = []
    for net, source in netlist.driver.items():
        if source[0] == 'PORT' or not unesc(source[0]).startswith(scope):
            continue
        if not netlist.combinational(source[0]):
            continue
        support = netlist.support(net)
        if not support or not support <= variables:
            continue
        if netlist.value(net, env, {}) == target:
            hits.append(net)
    return sorted(hits, key=lambda n: (-len(netlist.loads[n]), n))


# =============================================================================
# Spare cells
# =============================================================================

# Function, then the spare kinds that give it: input pins in order, and the
# pins left on a tie net of the group (1 high, 0 low).
IMPLEMENTATIONS = {
    'INV':   [('inv', ['A'], {}), ('nand2', ['A'], {'B': 1}), ('nor2', ['A'], {'B': 0})],
    'BUF':   [('buf', ['A'], {}), ('and2', ['A'], {'B': 1}), ('or2', ['A'], {'B': 0})],
    'AND2':  [('and2', ['A', 'B'], {}), ('and3', ['A', 'B'], {'C': 1})],
    'OR2':   [('or2', ['A', 'B'], {}), ('or3', ['A', 'B'], {'C': 0})],
    'OR2X2': [('or2', ['A', 'B'], {})],
    'OR3':   [('or3', ['A', 'B', 'C'], {})],
    'NAND2': [('nand2', ['A', 'B'], {}), ('nand3', ['A', 'B'], {'C': 1})],
    'NOR2':  [('nor2', ['A', 'B'], {}), ('nor3', ['A', 'B'], {'C': 0}),
              ('aoi21', ['A1', 'B'], {'A2': 1}), ('oai21', ['A1', 'A2'], {'B': 1}),
              ('aoi22', ['A1', 'B1'], {'A2': 1, 'B2': 1}), ('oai22', ['A1', 'A2'], {'B1': 1, 'B2': 0})],
    'NOR3':  [('nor3', ['A', 'B', 'C'], {})],
    'AND3':  [('and3', ['A', 'B', 'C'], {})],
    'NAND3': [('nand3', ['A', 'B', 'C'], {})],
}
KIND_PIN_OUT = 'Y'


class Spares:
    def __init__(self, netlist):
        self.netlist = netlist
        self.free = {}
        self.ties = {}
        for name, inst in netlist.insts.items():
            match = re.match(r'spare_(g\d+_\d+)_(\w+)$', name)
            if not match:
                continue
            group, kind = match.groups()
            if kind == 'tiehi':
                self.ties[(group, 1)] = inst['pins']['H']
            elif kind == 'tielo':
                self.ties[(group, 0)] = inst['pins']['L']
            elif kind != 'dff':
                self.free[name] = (group, re.sub(r'^(inv)\d$|^(nand2|nor2)[ab]$', r'\1\2', kind))
        self.used = {}

    def take(self, function, where, label, reach=REACH_UM):
        best = None
        for rank, (kind, pins, ties) in enumerate(IMPLEMENTATIONS[function]):
            for name, (group, spare_kind) in self.free.items():
                if spare_kind != kind or name in self.used:
                    continue
                x, y = self.netlist.location(name)
                distance = math.hypot(x - where[0], y - where[1])
                score = distance + 4.0 * rank
                if distance <= reach and (best is None or score < best[0]):
                    best = (score, name, group, kind, pins, ties, distance)
        if best is None:
            raise Unmapped(f'no free spare for {function} ({label}) within {reach} um of '
                           f'({where[0]:.1f}, {where[1]:.1f})')
        _, name, group, kind, pins, ties, distance = best
        self.used[name] = (function, label, group, kind, distance)
        return name, group, kind, pins, ties


# =============================================================================
# Patch
# =============================================================================

class Patch:
    def __init__(self, netlist, spares):
        self.netlist = netlist
        self.spares = spares
        self.gates = []          # (spare, function, inputs, output net, ties, label)
        self.rewires = []        # (instance, pin, old net, new net)

    def centroid(self, nets, pins=()):
        points = []
        for net in nets:
            source = self.netlist.driver.get(net)
            if source and source[0] != 'PORT':
                points.append(self.netlist.location(source[0]))
        for inst, _ in pins:
            points.append(self.netlist.location(inst))
        if not points:
            fail('centroid of nothing')
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def gate(self, function, inputs, output, label, loads=(), where=None, inputs_used=None, reach=REACH_UM):
        """A spare cell for function; inputs past inputs_used only place it."""
        if where is None:
            where = self.centroid(inputs, loads)
        inputs = inputs[:inputs_used] if inputs_used else inputs
        spare, group, kind, pins, ties = self.spares.take(function, where, label, reach)
        connections = dict(zip(pins, inputs))
        tie_nets = {pin: self.spares.ties[(group, level)] for pin, level in ties.items()}
        self.gates.append((spare, function, connections, output, tie_nets, label))
        self.netlist.driver[output] = (spare, KIND_PIN_OUT)
        return output

    def rewire(self, inst, pin, net):
        old = self.netlist.insts[inst]['pins'][pin]
        self.rewires.append((inst, pin, old, net))

    def write_tcl(self, path):
        with open(path, 'w') as out:
            out.write('# Generated by eco/derive_patch.py from the base layout; do not edit\n')
            out.write('set eco_gates {\n')
            for spare, function, connections, output, ties, label in self.gates:
                pins = ' '.join(f'{{{p} {{{n}}}}}' for p, n in sorted({**connections, **ties}.items()))
                out.write(f'    {{{{{spare}}} {{{output}}} {{{pins}}} {function} {{{label}}}}}\n')
            out.write('}\n')
            out.write('set eco_rewires {\n')
            for inst, pin, old, new in self.rewires:
                out.write(f'    {{{{{inst}}} {pin} {{{old}}} {{{new}}}}}\n')
            out.write('}\n')


def simulate(netlist, patch, nets, env, override=None):
    """Values of nets on the netlist with the patch applied."""
    pins_saved = {}
    for inst, pin, old, new in patch.rewires:
        pins_saved.setdefault(inst, dict(netlist.insts[inst]['pins']))
        netlist.insts[inst]['pins'][pin] = new
    added = {}
    for spare, function, connections, output, ties, label in patch.gates:
        added[spare] = dict(netlist.insts[spare]['pins'])
        pins = dict(netlist.insts[spare]['pins'])
        pins.update(connections)
        pins.update(ties)
        pins[KIND_PIN_OUT] = output
        netlist.insts[spare]['pins'] = pins
    try:
        memo = {}
        return {n: netlist.value(n, env, memo, override) for n in nets}
    finally:
        for inst, pins in {**pins_saved, **added}.items():
            netlist.insts[inst]['pins'] = pins


class Unmapped(Exception):
    pass


def anchors(netlist):
    """Nets and pins of the base layout that the change attaches to."""
    found = {'report': []}

    # Core port registers and decodes
    address = [q_net(netlist, find_register(netlist, f'{CORE_PORT}access_address_q[{b}]')) for b in range(8)]
    write_n = q_net(netlist, find_register(netlist, f'{CORE_PORT}access_write_q'))
    state = [q_net(netlist, find_register(netlist, f'{CORE_PORT}state_q[{b}]')) for b in range(4)]
    ring_reset = esc(unesc(CORE_PORT) + 'ring_reset_sync')
    if ring_reset not in netlist.driver:
        fail(f'no net {ring_reset}')
    ring_reset_n = list(netlist.inputs(netlist.driver[ring_reset][0]).values())[0]
    variables = set(address) | {write_n} | set(state) | {ring_reset_n}
    env = random_env(variables, address)
    true = {n: (~env[n]) & MASK for n in variables}   # registers give QN

    # The snapshot clock gate's enable is decode & ~write
    gates = [n for n, i in netlist.insts.items() if unesc(n).startswith(CORE_PORT + 'u_snapshot_gate/')
             and family(i['master']).startswith('ICG')]
    if len(gates) != 1:
        fail('snapshot clock gate not found')
    snapshot = netlist.insts[gates[0]]['pins']['ENA']
    snapshot_value = netlist.value(snapshot, env, {})
    decode_n = [s for s in state if snapshot_value == (true[s] & env[write_n])]
    if len(decode_n) != 1:
        fail('decode state bit not found from the snapshot enable')
    decode_n = decode_n[0]

    def literal(net, positive):
        if not positive:
            return net
        hits = find_nets(netlist, CORE_PORT, {net}, true[net], env)
        if not hits:
            fail(f'no net for the true value of {net}')
        return hits[0]

    error_target = MASK
    for bit, level in zip(range(3, 8), (0, 1, 0, 0, 0)):
        error_target &= true[address[bit]] if level else env[address[bit]]
    error = find_nets(netlist, CORE_PORT, set(address), error_target, env)
    if not error:
        fail('no net decodes the error-counter addresses')
    found['report'].append(f'core port: decode state {decode_n}, error address net {error[0]}')

    # Loads of the write flag that take the command flag instead. The flag's
    # own load path and the snapshot enable keep it, and buffers on it serve
    # only the scan chain, whose shift data stays as it is.
    capture = find_register(netlist, f'{CORE_PORT}access_write_q')
    protected = {capture, gates[0]} | cone(netlist, netlist.insts[capture]['pins']['D'])
    write_loads, pending = [], [write_n]
    while pending:
        net = pending.pop()
        for inst, pin in netlist.loads[net]:
            if inst in protected or pin == 'SI' or inst.startswith('spare_'):
                continue
            if netlist.insts[inst]['pins'].get('Y') == snapshot:
                continue
            if family(netlist.insts[inst]['master']).startswith(('BUF', 'HB')):
                out = netlist.insts[inst]['pins']['Y']
                if all(p == 'SI' for _, p in netlist.loads[out]) or not netlist.loads[out]:
                    continue
                pending.append(out)
                continue
            write_loads.append((inst, pin))
    snapshot_loads = [(inst, pin) for inst, pin in netlist.loads[snapshot] if inst not in protected]
    found.update(address=address, write_n=write_n, decode_n=decode_n, decode=literal(decode_n, True),
                 ring_reset=ring_reset, ring_reset_n=ring_reset_n, variables=variables, snapshot=snapshot,
                 error=error[0], capture=capture, write_loads=write_loads, snapshot_loads=snapshot_loads,
                 low={b: literal(address[b], False) for b in range(3)},
                 high={b: literal(address[b], True) for b in range(3)},
                 write_n_copies=[write_n] + find_nets(netlist, CORE_PORT, {write_n}, env[write_n], env))

    # Core reset as the pipes see it: the top level's net rst_core
    reset_env = random_env(RESET_SUPPORT)
    if esc('rst_core') not in netlist.driver or not netlist.support(esc('rst_core')) <= RESET_SUPPORT:
        fail('no core reset net rst_core')
    reset_value = netlist.value(esc('rst_core'), reset_env, {})
    reset_nets, polarity = {}, {}
    for net, source in netlist.driver.items():
        if source[0] == 'PORT' or not netlist.combinational(source[0]):
            continue
        support = netlist.support(net)
        if not support or not support <= RESET_SUPPORT:
            continue
        value = netlist.value(net, reset_env, {})
        if value in (reset_value, (~reset_value) & MASK):
            reset_nets[net] = value
            polarity[net] = 'high' if value == reset_value else 'low'
    found['reset_high'] = sorted(n for n in reset_nets if polarity[n] == 'high')
    found['reset_low'] = sorted(n for n in reset_nets if polarity[n] == 'low'
                                and family(netlist.insts[netlist.driver[n][0]]['master']).startswith('BUF'))

    # Each counter bit's next state is ANDed with the active-low reset in its
    # last gates. That pin moves to a reset net of the counter's own, which
    # its clear strobe also pulls low.
    counters = {}
    for pipe in range(2):
        for k, counter in enumerate(COUNTERS):
            low_pins, high_pins, flops = [], [], []
            for bit in range(32):
                flop = find_register(netlist, f'g_pipe[{pipe}].u_pipe/u_window/{counter}[{bit}]')
                flops.append(flop)
                source = netlist.driver[netlist.insts[flop]['pins']['D']][0]
                while family(netlist.insts[source]['master']).startswith(('BUF', 'HB')):
                    source = netlist.driver[netlist.insts[source]['pins']['A']][0]
                hit = reset_pin(netlist, source, reset_nets)
                if not hit:
                    fail(f'{flop}: no reset pin in its next-state logic')
                inst, pin, net = hit
                (low_pins if polarity[net] == 'low' else high_pins).append((inst, pin))
            counters[(pipe, k)] = {'low': low_pins, 'high': high_pins, 'flops': flops}
    found['counters'] = counters

    # Ring node registers
    ring_address = [q_net(netlist, find_register(netlist, f'{RING_NODE}request_address_q[{b}]')) for b in range(8)]
    ring_write_n = q_net(netlist, find_register(netlist, f'{RING_NODE}request_write_q'))
    ready_n = q_net(netlist, find_register(netlist, f'{RING_NODE}u_ring_sync/sync_out[1]'))
    opcode = [q_net(netlist, find_register(netlist, f'{RING_NODE}request_data_q[{b}]')) for b in (16, 17, 18)]
    ring_vars = set(ring_address) | {ring_write_n, ready_n} | set(opcode)
    ring_env = random_env(ring_vars, ring_address)
    rt = {n: (~ring_env[n]) & MASK for n in ring_vars}

    def ring_equals(value):
        result = MASK
        for b in range(8):
            result &= rt[ring_address[b]] if (value >> b) & 1 else ring_env[ring_address[b]]
        return result

    error_range = 0
    for value in range(0x10, 0x18):
        error_range |= ring_equals(value)
    opcode_valid = 0
    for value in range(1, 5):
        term = MASK
        for i, net in enumerate(opcode):
            term &= rt[net] if (value >> i) & 1 else ring_env[net]
        opcode_valid |= term
    write = rt[ring_write_n]
    core_register = ring_equals(1) | ring_equals(3) | error_range
    old_access = core_register & rt[ready_n] & ((ring_equals(1) & write & opcode_valid) |
                                                (~ring_equals(1) & MASK & ~write & MASK))
    access_n = find_nets(netlist, RING_NODE, ring_vars, (~old_access) & MASK, ring_env)
    if not access_n:
        fail('ring node: core access not found')

    def ring_literal(net):
        hits = find_nets(netlist, RING_NODE, {net}, rt[net], ring_env)
        return hits[0] if hits else None

    found.update(ring_address=ring_address, ring_write_n=ring_write_n, ready_n=ready_n, ring_vars=ring_vars,
                 access_n=access_n[0], ring_write=ring_literal(ring_write_n), ring_ready=ring_literal(ready_n),
                 ring_a4=ring_literal(ring_address[4]))
    return found


def build(netlist, a, and_form):
    """The change on spare cells; counters in and_form get AND-type reset
    drivers and an active-low strobe, the others NOR-type ones."""
    spares = Spares(netlist)
    patch = Patch(netlist, spares)
    report = []

    # Counter reset drivers, on the spares nearest their loads, since slew
    # depends on them
    reset_added = {}
    strobes = {}
    for (pipe, k), counter in a['counters'].items():
        low_pins, high_pins = counter['low'], counter['high']
        active_low = (pipe, k) in and_form
        strobe = f'eco_clear_strobe_n_{pipe}_{k}' if active_low else f'eco_clear_strobe_{pipe}_{k}'
        strobes[(pipe, k)] = (strobe, active_low)
        points = [netlist.location(inst) for inst, _ in low_pins]
        members_list = kmeans(points, max(1, math.ceil(len(low_pins) / LOADS_PER_DRIVER)))
        drivers = []
        for c, members in enumerate(members_list):
            pins = [low_pins[i] for i in members]
            where = (sum(points[i][0] for i in members) / len(members),
                     sum(points[i][1] for i in members) / len(members))
            # Spread the new loads over the nearest reset nets
            pool = a['reset_low'] if active_low else a['reset_high']
            source = min(pool, key=lambda n: dist(netlist, n, where) + 3.0 * reset_added.get(n, 0))
            reset_added[source] = reset_added.get(source, 0) + 1
            output = patch.gate('AND2' if active_low else 'NOR2', [source, strobe],
                                f'eco_clear_reset_n_{pipe}_{k}_{c}',
                                f'ERR_{pipe}_{k} reset and clear, {len(pins)} loads', where=where, reach=DRIVER_REACH_UM)
            drivers.append(output)
            for inst, pin in pins:
                patch.rewire(inst, pin, output)
        counter['drivers'] = drivers
        if high_pins:
            output = patch.gate('INV', [drivers[0]], f'eco_clear_reset_{pipe}_{k}',
                                f'ERR_{pipe}_{k} reset and clear, active high', loads=high_pins, reach=DRIVER_REACH_UM)
            for inst, pin in high_pins:
                patch.rewire(inst, pin, output)
        report.append(f'ERR_{pipe}_{k}: {len(low_pins)} active-low and {len(high_pins)} active-high reset pins, '
                      f'{len(members_list)} {"AND" if active_low else "NOR"} drivers')

    # Strobes beside their counter's drivers
    for (pipe, k), (strobe, active_low) in strobes.items():
        pipe_n = f'eco_clear_pipe_n_{pipe}'
        select_n = f'eco_clear_select_n_{k}'
        patch.gate('OR2' if active_low else 'NOR2', [pipe_n, select_n], strobe,
                   f'ERR_{pipe}_{k} strobe{", active low" if active_low else ""}',
                   where=patch.centroid(a['counters'][(pipe, k)]['drivers']), reach=STROBE_REACH_UM)

    # Core port: a write to an error counter is acknowledged like a read
    command_write_n = patch.gate('OR2', [a['write_n'], a['error']], 'eco_clear_command_write_n', 'command write')
    for inst, pin in a['write_loads']:
        patch.rewire(inst, pin, command_write_n)
    read_decode = patch.gate('AND2', [a['decode'], command_write_n], 'eco_clear_read_decode', 'read decode')
    for inst, pin in a['snapshot_loads']:
        patch.rewire(inst, pin, read_decode)

    # Core port: clear decode. The pipe nets reach four strobes each, so they
    # take the x2 OR cells.
    error_n = patch.gate('NAND2', [a['error'], a['ring_reset_n']], 'eco_clear_error_n', 'error and no ring reset')
    clear_n = patch.gate('OR3', [a['decode_n'], a['write_n'], error_n], 'eco_clear_write_n', 'clear write')
    low, high = a['low'], a['high']
    for k in range(4):
        inputs = [high[1] if k & 2 else low[1], high[0] if k & 1 else low[0]]
        patch.gate('NAND2', inputs + [s for (p, kk), (s, _) in strobes.items() if kk == k],
                   f'eco_clear_select_n_{k}', f'counter {k} select', inputs_used=2)
    for pipe in range(2):
        patch.gate('OR2X2', [clear_n, high[2] if pipe == 0 else low[2]]
                   + [s for (p, kk), (s, _) in strobes.items() if p == pipe],
                   f'eco_clear_pipe_n_{pipe}', f'pipe {pipe} clear', inputs_used=2)

    # Ring node: a write to an error counter crosses to the core
    def ring_true(net, found):
        if found:
            return found
        return patch.gate('INV', [net], f'eco_clear_ring_{unesc(net).split("/")[-1].strip("_")}',
                          f'true value of {net}', reach=RING_REACH_UM)

    ring_address = a['ring_address']
    ring_write = ring_true(a['ring_write_n'], a['ring_write'])
    ring_ready = ring_true(a['ready_n'], a['ring_ready'])
    upper = patch.gate('AND3', [ring_address[7], ring_address[6], ring_address[5]],
                       'eco_clear_ring_upper', 'address bits 7 to 5 clear', reach=RING_REACH_UM)
    middle = patch.gate('AND2', [ring_true(ring_address[4], a['ring_a4']), ring_address[3]],
                        'eco_clear_ring_middle', 'address bit 4 set, bit 3 clear', reach=RING_REACH_UM)
    ready_write = patch.gate('AND2', [ring_write, ring_ready], 'eco_clear_ring_ready_write',
                             'write with the core ready', reach=RING_REACH_UM)
    clear_access_n = patch.gate('NAND3', [upper, middle, ready_write], 'eco_clear_ring_clear_n',
                                'ring clear access', reach=RING_REACH_UM)
    loads = list(netlist.loads[a['access_n']])
    new_access_n = patch.gate('AND2', [a['access_n'], clear_access_n], 'eco_clear_ring_access_n',
                              'ring core access', loads=loads, reach=RING_REACH_UM)
    for inst, pin in loads:
        patch.rewire(inst, pin, new_access_n)
    report.append(f'ring node: core access net {a["access_n"]} ({len(loads)} loads)')
    for net, added in sorted(reset_added.items()):
        report.append(f'reset net {net}: {added} driver inputs added to its {len(netlist.loads[net])} loads')
    return patch, spares, report, strobes, clear_n


def check(netlist, a, patch, strobes, clear_n):
    """The patched netlist against the changed registers' next-state
    functions, over random states."""
    report = []
    address, write_n, snapshot = a['address'], a['write_n'], a['snapshot']

    # Core port registers: the old logic with the write flag of a clear taken
    # as a read, the snapshot enable and the write capture unchanged
    registers = [n for n in netlist.insts if unesc(n).startswith(CORE_PORT)
                 and family(netlist.insts[n]['master']).startswith(('SDF', 'DFF'))
                 and 'response_data' not in n and 'u_sync' not in n]
    d_nets = {n: netlist.insts[n]['pins']['D'] for n in registers}
    all_vars = set()
    for net in d_nets.values():
        all_vars |= netlist.support(net)
    all_vars |= netlist.support(snapshot)
    env = random_env(all_vars | a['variables'], address)
    true = {n: (~env[n]) & MASK for n in a['variables']}
    error_value = netlist.value(a['error'], env, {})
    command = true[write_n] & ~error_value & MASK
    old_env = dict(env)
    for copy in a['write_n_copies']:
        old_env[copy] = (~command) & MASK
    expected = {name: netlist.value(net, env if name == a['capture'] else old_env, {})
                for name, net in d_nets.items()}
    got = simulate(netlist, patch, list(d_nets.values()) + [snapshot, clear_n], env)
    mismatches = [n for n in registers if got[d_nets[n]] != expected[n]]
    if got[snapshot] != netlist.value(snapshot, env, {}):
        mismatches.append('snapshot enable')
    ring_reset_value = netlist.value(a['ring_reset'], env, {})
    clear_expected = true[a['decode_n']] & true[write_n] & error_value & ~ring_reset_value & MASK
    if got[clear_n] != (~clear_expected) & MASK:
        mismatches.append('clear strobe')
    if mismatches:
        fail(f'core port next state differs: {mismatches[:8]}')
    report.append(f'check: {len(registers)} core port registers, snapshot enable and clear strobe as expected '
                  f'over {PATTERNS} random states')

    # Counters: the old next state, and zero under their own strobe, which
    # decodes the clear and the address
    checked = 0
    strobe_nets = [s for s, _ in strobes.values()]
    for (pipe, k), counter in a['counters'].items():
        nets = [netlist.insts[f]['pins']['D'] for f in counter['flops']]
        support = set()
        for net in nets:
            support |= netlist.support(net)
        env = random_env(support | a['variables'], address)
        true = {n: (~env[n]) & MASK for n in a['variables']}
        old = {n: netlist.value(n, env, {}) for n in nets}
        got = simulate(netlist, patch, nets + strobe_nets + [clear_n], env)

        def active(key):
            net, active_low = strobes[key]
            return (~got[net]) & MASK if active_low else got[net]

        strobe = active((pipe, k))
        index = 4 * pipe + k
        select = MASK
        for b in range(3):
            select &= true[address[b]] if (index >> b) & 1 else env[address[b]]
        if strobe != (~got[clear_n]) & select & MASK:
            fail(f'ERR_{pipe}_{k}: strobe is not the clear of its address')
        for other in strobes:
            if other != (pipe, k) and active(other) & strobe:
                fail(f'strobes of ERR_{pipe}_{k} and ERR_{other[0]}_{other[1]} overlap')
        for net in nets:
            if got[net] != old[net] & ~strobe & MASK:
                fail(f'ERR_{pipe}_{k}: next state of {net} is not the old one cleared by its strobe')
        if not strobe:
            fail(f'ERR_{pipe}_{k}: strobe never active in the random states')
        checked += len(nets)
    report.append(f'check: {checked} counter bits keep their next state and clear under their own strobe')

    # Ring node: the old registers with core access widened
    ring_address, ring_vars = a['ring_address'], a['ring_vars']
    ring_registers = [n for n in netlist.insts if unesc(n).startswith(RING_NODE)
                      and not unesc(n).startswith(CORE_PORT)
                      and family(netlist.insts[n]['master']).startswith(('SDF', 'DFF'))]
    d_nets = {n: netlist.insts[n]['pins']['D'] for n in ring_registers if 'D' in netlist.insts[n]['pins']}
    support = set()
    for net in d_nets.values():
        support |= netlist.support(net)
    env = random_env(support | ring_vars, ring_address)
    rt = {n: (~env[n]) & MASK for n in ring_vars}
    error_value = 0
    for value in range(0x10, 0x18):
        term = MASK
        for b in range(8):
            term &= rt[ring_address[b]] if (value >> b) & 1 else env[ring_address[b]]
        error_value |= term
    new_access = (~netlist.value(a['access_n'], env, {})) & MASK | \
        (rt[a['ring_write_n']] & rt[a['ready_n']] & error_value)
    expected = {n: netlist.value(net, env, {}, override={a['access_n']: (~new_access) & MASK})
                for n, net in d_nets.items()}
    got = simulate(netlist, patch, list(d_nets.values()), env)
    mismatches = [n for n, net in d_nets.items() if got[net] != expected[n]]
    if mismatches:
        fail(f'ring node next state differs: {mismatches[:8]}')
    report.append(f'check: {len(d_nets)} ring node registers follow the widened core access')
    return report


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[-1])
    dump, lib_dir, patch_tcl, report_path = sys.argv[1:]
    random.seed(12)
    netlist = Netlist(dump, load_functions(lib_dir))
    found = anchors(netlist)

    # Counters take AND-type drivers, last first, until every gate finds a
    # spare within its reach
    order = list(found['counters'])
    for count in range(len(order) + 1):
        try:
            patch, spares, report, strobes, clear_n = build(netlist, found, set(order[len(order) - count:]))
            break
        except Unmapped as error:
            print(f'derive_patch: {count} counters with AND drivers: {error}')
    else:
        fail('the change does not map onto the spare cells within reach')
    report = found['report'] + report + check(netlist, found, patch, strobes, clear_n)

    patch.write_tcl(patch_tcl)
    with open(report_path, 'w') as out:
        out.write('\n'.join(report) + '\n\n')
        out.write(f'{"spare":28s} {"group":8s} {"kind":6s} {"function":6s} {"reach um":>8s}  net, use\n')
        for spare, function, connections, output, ties, label in patch.gates:
            f, l, group, kind, distance = spares.used[spare]
            out.write(f'{spare:28s} {group:8s} {kind:6s} {function:6s} {distance:8.1f}  {output}, {label}\n')
        out.write(f'\n{len(patch.gates)} spare cells used, {len(patch.rewires)} pins rewired\n')
    print(f'derive_patch: PASS {len(patch.gates)} spare cells, {len(patch.rewires)} pins rewired')


def reset_pin(netlist, source, reset_nets, depth=3):
    """The pin nearest a next-state gate's output that carries a reset net,
    through cells that drive only the one gate."""
    frontier = [source]
    for _ in range(depth):
        next_frontier = []
        for inst in frontier:
            for pin, pin_net in sorted(netlist.inputs(inst).items()):
                if pin_net in reset_nets:
                    return inst, pin, pin_net
                drv = netlist.driver.get(pin_net)
                if drv and drv[0] != 'PORT' and netlist.combinational(drv[0]) and len(netlist.loads[pin_net]) == 1:
                    next_frontier.append(drv[0])
        frontier = next_frontier
    return None


def cone(netlist, net, seen=None):
    """Combinational cells in the fan-in of a net."""
    if seen is None:
        seen = set()
    source = netlist.driver.get(net)
    if not source or source[0] == 'PORT' or source[0] in seen or not netlist.combinational(source[0]):
        return seen
    seen.add(source[0])
    for pin_net in netlist.inputs(source[0]).values():
        cone(netlist, pin_net, seen)
    return seen


def dist(netlist, net, where):
    source = netlist.driver.get(net)
    if not source or source[0] == 'PORT':
        return 1e9
    x, y = netlist.location(source[0])
    return math.hypot(x - where[0], y - where[1])


def kmeans(points, k):
    order = sorted(range(len(points)), key=lambda i: (points[i][0], points[i][1]))
    centres = [points[order[(2 * j + 1) * len(order) // (2 * k)]] for j in range(k)]
    for _ in range(20):
        members = [[] for _ in range(k)]
        for i, p in enumerate(points):
            j = min(range(k), key=lambda c: math.hypot(p[0] - centres[c][0], p[1] - centres[c][1]))
            members[j].append(i)
        members = [m for m in members if m]
        centres = [(sum(points[i][0] for i in m) / len(m), sum(points[i][1] for i in m) / len(m)) for m in members]
        k = len(members)
    return members


if __name__ == '__main__':
    main()
