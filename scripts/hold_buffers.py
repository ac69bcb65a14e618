# =============================================================================
# hold_buffers.py
# Hold-buffer chains classified by endpoint and clock relation
# =============================================================================

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
import odb_session  # noqa: E402

CHECK = "hold_buffers"

ENDPOINTS = ["scan input", "macro input", "functional D", "reset", "other"]
RELATIONS = ["same leaf net", "same clock gate, different leaf", "ungated, different leaf",
             "different clock gates", "ungated and gated", "macro and register",
             "clk_ring and clk_core", "port input", "port output"]

# Most skew-prone first; picks one relation for a cone with several launches.
RELATION_RANK = {name: rank for rank, name in enumerate(reversed(RELATIONS))}
ENDPOINT_RANK = {name: rank for rank, name in enumerate(["macro input", "reset", "scan input",
                                                         "functional D", "other"])}

HOLD_NAME = re.compile(r"(^|/)hold\d+$")
TREE_CELL = re.compile(r"^(BUF|CLKBUF|HB|INV|CKINV)")
CONE_LIMIT = 20000


class Unclassified(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist view
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, block, reset_ports, reset_sync):
        self.block = block
        self.reset_ports = re.compile(reset_ports)
        self.reset_sync = re.compile(reset_sync)
        self.kinds = {}
        self.clock_memo = {}
        self.cone_memo = {}

    def kind(self, inst):
        name = inst.getName()
        found = self.kinds.get(name)
        if found:
            return found
        master = inst.getMaster()
        cell = master.getName()
        if HOLD_NAME.search(name):
            if not re.match(r"^(HB\dxp67|BUF)", cell):
                raise Unclassified(f"{name} is named as a hold buffer but is a {cell}")
            found = "hold"
        elif master.isBlock():
            found = "macro"
        elif cell.startswith("ICG"):
            found = "gate"
        elif any(term.getSigType() == "CLOCK" for term in master.getMTerms()):
            found = "register"
        elif odb_session.is_physical_only(master):
            found = "physical"
        elif TREE_CELL.match(cell):
            found = "buffer"
        else:
            found = "logic"
        self.kinds[name] = found
        return found

    @staticmethod
    def driver(net):
        """(iterm, None) or (None, bterm) driving a net, or (None, None)."""
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm, None
        for bterm in net.getBTerms():
            if bterm.getIoType() in ("INPUT", "INOUT"):
                return None, bterm
        return None, None

    @staticmethod
    def loads(net):
        iterms = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")]
        return iterms, bterms

    @staticmethod
    def signal_inputs(inst):
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                if iterm.getNet().getSigType() in ("POWER", "GROUND"):
                    continue
                yield iterm

    @staticmethod
    def output_nets(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                yield iterm.getNet()

    # Clock of a register, gate or macro pin
    def clock_pin(self, inst, data_pin=None):
        kind = self.kind(inst)
        if kind == "macro":
            names = ["clk", "rclk", "wclk"]
            if data_pin and data_pin.startswith("w"):
                names = ["clk", "wclk", "rclk"]
            for name in names:
                iterm = inst.findITerm(name)
                if iterm is not None and iterm.getNet() is not None:
                    return iterm
            raise Unclassified(f"macro {inst.getName()} has no connected clock pin")
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK":
                if iterm.getNet() is None:
                    raise Unclassified(f"{inst.getName()} has an unconnected clock pin")
                return iterm
        raise Unclassified(f"{inst.getName()} has no clock pin")

    def clock_of(self, net):
        """(root port, nearest clock gate or None, leaf net name) of a clock net."""
        name = net.getName()
        if name in self.clock_memo:
            return self.clock_memo[name]
        trail = []
        current = net
        gate = None
        while True:
            trail.append(current.getName())
            if len(trail) > 200:
                raise Unclassified(f"clock trace from {name} does not end")
            iterm, bterm = self.driver(current)
            if bterm is not None:
                root = bterm.getName()
                break
            if iterm is None:
                raise Unclassified(f"clock net {current.getName()} has no driver")
            inst = iterm.getInst()
            kind = self.kind(inst)
            if kind == "gate":
                if gate is None:
                    gate = inst.getName()
                source = inst.findITerm("CLK")
            elif kind in ("buffer", "hold"):
                source = next(self.signal_inputs(inst), None)
            else:
                raise Unclassified(f"clock net {current.getName()} is driven by "
                                   f"{inst.getName()} ({inst.getMaster().getName()})")
            if source is None or source.getNet() is None:
                raise Unclassified(f"clock trace stops at {inst.getName()}")
            current = source.getNet()
        result = (root, gate, name)
        self.clock_memo[name] = result
        return result

    def clock_of_inst(self, inst, data_pin=None):
        return self.clock_of(self.clock_pin(inst, data_pin).getNet())

    # Launch points behind a net
    def launches(self, net):
        """Frozen set of ('port', name) and ('inst', name) startpoints of a data net."""
        top = net.getName()
        if top in self.cone_memo:
            return self.cone_memo[top]
        stack = [(net, False)]
        visited = 0
        while stack:
            current, expanded = stack.pop()
            name = current.getName()
            if name in self.cone_memo and not expanded:
                continue
            iterm, bterm = self.driver(current)
            if bterm is not None:
                self.cone_memo[name] = frozenset([("port", bterm.getName())])
                continue
            if iterm is None:
                raise Unclassified(f"data net {name} has no driver")
            inst = iterm.getInst()
            kind = self.kind(inst)
            if kind in ("register", "macro"):
                self.cone_memo[name] = frozenset([("inst", inst.getName())])
                continue
            if kind == "gate":
                raise Unclassified(f"data net {name} is driven by the clock gate {inst.getName()}")
            inputs = [term.getNet() for term in self.signal_inputs(inst)]
            if not inputs:
                self.cone_memo[name] = frozenset([("constant", inst.getName())])
                continue
            if expanded:
                found = set()
                for source in inputs:
                    found |= self.cone_memo.get(source.getName(), frozenset())
                self.cone_memo[name] = frozenset(found)
                continue
            visited += 1
            if visited > CONE_LIMIT:
                raise Unclassified(f"fan-in cone of {top} exceeds {CONE_LIMIT} nets")
            self.cone_memo[name] = frozenset()
            stack.append((current, True))
            for source in inputs:
                if source.getName() not in self.cone_memo:
                    stack.append((source, False))
        return self.cone_memo[top]

    # Capture points ahead of a pin
    def captures(self, iterm, limit=CONE_LIMIT):
        """(pin name, endpoint class, instance or port name, kind) reached from a load pin."""
        found = []
        pending = [iterm]
        seen = set()
        while pending:
            term = pending.pop()
            inst = term.getInst()
            pin = term.getMTerm().getName()
            full = f"{inst.getName()}/{pin}"
            if full in seen:
                continue
            seen.add(full)
            if len(seen) > limit:
                raise Unclassified(f"fan-out cone of {iterm.getInst().getName()} exceeds {limit} pins")
            kind = self.kind(inst)
            if kind == "macro":
                found.append((full, "macro input", inst.getName(), "macro"))
            elif kind == "register":
                if pin == "SI":
                    found.append((full, "scan input", inst.getName(), "register"))
                elif pin == "D":
                    found.append((full, "functional D", inst.getName(), "register"))
                else:
                    found.append((full, "other", inst.getName(), "register"))
            elif kind == "gate":
                found.append((full, "other", inst.getName(), "gate"))
            elif kind in ("logic", "buffer", "hold"):
                for net in self.output_nets(inst):
                    iterms, bterms = self.loads(net)
                    pending.extend(iterms)
                    for bterm in bterms:
                        found.append((bterm.getName(), "other", bterm.getName(), "port"))
            else:
                raise Unclassified(f"{full} is on a {kind} cell")
        return found

    def is_reset_source(self, net):
        """True when the net is fed, through buffers only, from a reset port or synchronizer."""
        current = net
        for _ in range(200):
            iterm, bterm = self.driver(current)
            if bterm is not None:
                return bool(self.reset_ports.match(bterm.getName()))
            if iterm is None:
                raise Unclassified(f"net {current.getName()} has no driver")
            inst = iterm.getInst()
            if self.reset_sync.search(inst.getName()):
                return True
            if self.kind(inst) not in ("buffer", "hold"):
                return False
            source = next(self.signal_inputs(inst), None)
            if source is None:
                return False
            current = source.getNet()
        raise Unclassified(f"reset trace from {net.getName()} does not end")


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

class Chain:
    def __init__(self, net):
        self.input_net = net
        self.buffers = []          # (instance, depth)
        self.loads = []            # (iterm or bterm name, depth, driving buffer)
        self.endpoints = []        # (pin, class, name, kind, depth, driving buffer)
        self.endpoint_class = None
        self.relation = None
        self.relations = set()
        self.deepest = None
        self.launch = None
        self.buffer_class = {}
        self.timing = {}


def find_chains(netlist, block):
    """Every run of hold buffers, grown from the first net not driven by one."""
    chains = []
    starts = {}
    for inst in block.getInsts():
        if netlist.kind(inst) != "hold":
            continue
        source = next(netlist.signal_inputs(inst), None)
        if source is None:
            raise Unclassified(f"hold buffer {inst.getName()} has no input net")
        net = source.getNet()
        iterm, bterm = netlist.driver(net)
        if iterm is not None and netlist.kind(iterm.getInst()) == "hold":
            continue
        starts.setdefault(net.getName(), net)
    for net in starts.values():
        chain = Chain(net)
        pending = [(net, 0, None)]
        while pending:
            current, depth, via = pending.pop()
            iterms, bterms = netlist.loads(current)
            for iterm in iterms:
                inst = iterm.getInst()
                if netlist.kind(inst) == "hold":
                    outputs = list(netlist.output_nets(inst))
                    if not outputs:
                        raise Unclassified(f"hold buffer {inst.getName()} drives nothing")
                    chain.buffers.append((inst, depth + 1))
                    for output in outputs:
                        pending.append((output, depth + 1, inst))
                elif via is not None:
                    chain.loads.append((iterm, depth, via))
            if via is not None:
                for bterm in bterms:
                    chain.loads.append((bterm, depth, via))
        chains.append(chain)
    return chains


def relation(netlist, launch, capture_inst, capture_pin, capture_kind):
    if capture_kind == "port":
        return "port output"
    kind, name = launch
    if kind == "port":
        return "port input"
    if kind == "constant":
        raise Unclassified(f"chain is launched from the constant cell {name}")
    launch_inst = netlist.block.findInst(name)
    launch_clock = netlist.clock_of_inst(launch_inst)
    capture_clock = netlist.clock_of_inst(capture_inst, capture_pin.split("/")[-1])
    if launch_clock[0] != capture_clock[0]:
        return "clk_ring and clk_core"
    if netlist.kind(launch_inst) == "macro" or netlist.kind(capture_inst) == "macro":
        return "macro and register"
    if launch_clock[2] == capture_clock[2]:
        return "same leaf net"
    if launch_clock[1] == capture_clock[1]:
        return "ungated, different leaf" if launch_clock[1] is None else "same clock gate, different leaf"
    if launch_clock[1] is None or capture_clock[1] is None:
        return "ungated and gated"
    return "different clock gates"


def classify(netlist, chain, timing):
    if not chain.loads:
        raise Unclassified(f"chain from {chain.input_net.getName()} drives no load")
    reset = netlist.is_reset_source(chain.input_net)
    for load, depth, via in chain.loads:
        if hasattr(load, "getInst"):
            reached = netlist.captures(load)
        else:
            reached = [(load.getName(), "other", load.getName(), "port")]
        if not reached:
            raise Unclassified(f"load {load_name(load)} of the chain reaches no endpoint")
        for pin, kind, name, cell in reached:
            if reset and kind == "functional D":
                kind = "reset"
            chain.endpoints.append((pin, kind, name, cell, depth, via))

    def key(endpoint):
        return (-endpoint[4], ENDPOINT_RANK[endpoint[1]], endpoint[0])
    chain.deepest = min(chain.endpoints, key=key)
    chain.endpoint_class = chain.deepest[1]

    # Buffer classes, from the deepest endpoint each buffer leads to
    parents = {}
    for inst, depth in chain.buffers:
        source = next(netlist.signal_inputs(inst)).getNet()
        iterm, _ = netlist.driver(source)
        fed_by_hold = iterm is not None and netlist.kind(iterm.getInst()) == "hold"
        parents[inst.getName()] = iterm.getInst().getName() if fed_by_hold else None
    best = {}
    for endpoint in chain.endpoints:
        via = endpoint[5]
        name = via.getName() if via is not None else None
        while name is not None:
            if name not in best or key(endpoint) < key(best[name]):
                best[name] = endpoint
            name = parents[name]
    for inst, depth in chain.buffers:
        endpoint = best.get(inst.getName())
        if endpoint is None:
            raise Unclassified(f"hold buffer {inst.getName()} leads to no endpoint")
        chain.buffer_class[inst.getName()] = endpoint[1]

    # Launch and capture clocks of the deepest endpoint
    pin, kind, name, cell, depth, via = chain.deepest
    capture_inst = netlist.block.findInst(name) if cell != "port" else None
    if timing is not None:
        chain.launch = timing.startpoint(pin, netlist)
    if chain.launch is None:
        launches = netlist.launches(chain.input_net)
        if not launches:
            raise Unclassified(f"chain from {chain.input_net.getName()} has an empty fan-in cone")
        for launch in launches:
            chain.relations.add(relation(netlist, launch, capture_inst, pin, cell))
        chain.relation = max(chain.relations, key=lambda item: RELATION_RANK[item])
        chain.launch = sorted(launches)[0] if len(launches) == 1 else None
    else:
        chain.relation = relation(netlist, chain.launch, capture_inst, pin, cell)
        chain.relations.add(chain.relation)
    if timing is not None:
        chain.timing = timing.measure(chain, netlist, capture_inst, pin)


def load_name(load):
    if hasattr(load, "getInst"):
        return f"{load.getInst().getName()}/{load.getMTerm().getName()}"
    return load.getName()


# -----------------------------------------------------------------------------
# Timing through openroad's sta
# -----------------------------------------------------------------------------

class Timing:
    """Clock arrivals and hold slacks read from an sta session of one corner."""

    def __init__(self, design):
        self.design = design
        self.eval = design.evalTclString
        self.eval("proc hb_min {pin property} { "
                  "set values {}; "
                  "foreach edge {rise fall} { "
                  "set value [get_property [get_pins $pin] ${property}_min_$edge]; "
                  "if {[string is double -strict $value]} { lappend values $value } }; "
                  "if {![llength $values]} { return NA }; "
                  "return [tcl::mathfunc::min {*}$values] }")
        self.eval("proc hb_slack {pin} { "
                  "set value [get_property [get_pins $pin] slack_min]; "
                  "if {[string is double -strict $value]} { return $value }; return NA }")
        self.eval("proc hb_start {pin} { "
                  "set ends [find_timing_paths -path_delay min -to [get_pins $pin]]; "
                  "if {![llength $ends]} { return NA }; "
                  "set start [get_property [lindex $ends 0] startpoint]; "
                  "if {[$start is_top_level_port]} { return \"port [get_full_name $start]\" }; "
                  "return \"inst [[sta::sta_to_db_inst [$start instance]] getName]\" }")
        self.scale = float(self.eval("sta::time_sta_ui 1e-12") or 1.0)

    def value(self, text):
        text = text.strip()
        if text in ("", "NA", "INF", "-INF"):
            return None
        try:
            value = float(text) / self.scale
        except ValueError:
            raise Unclassified(f"sta returned '{text}'")
        return None if value != value or abs(value) > 1e6 else value

    def arrival(self, pin):
        return self.value(self.eval(f"hb_min {{{pin}}} arrival"))

    def startpoint(self, pin, netlist):
        if "/" not in pin:
            return None
        start = self.eval(f"hb_start {{{pin}}}").strip()
        if start in ("", "NA"):
            return None
        kind, _, name = start.partition(" ")
        if kind == "port":
            return ("port", name)
        if kind != "inst" or netlist.block.findInst(name) is None:
            raise Unclassified(f"sta startpoint '{start}' of {pin} is not in the database")
        return ("inst", name)

    def measure(self, chain, netlist, capture_inst, pin):
        result = {}
        if "/" not in pin:
            return result
        result["slack"] = self.value(self.eval(f"hb_slack {{{pin}}}"))
        if capture_inst is not None:
            clock = netlist.clock_pin(capture_inst, pin.split("/")[-1])
            result["capture"] = self.arrival(f"{capture_inst.getName()}/{clock.getMTerm().getName()}")
        if chain.launch is not None and chain.launch[0] == "inst":
            launch_inst = netlist.block.findInst(chain.launch[1])
            clock = netlist.clock_pin(launch_inst)
            result["launch"] = self.arrival(f"{launch_inst.getName()}/{clock.getMTerm().getName()}")
        if result.get("capture") is not None and result.get("launch") is not None:
            result["skew"] = result["capture"] - result["launch"]
        via = chain.deepest[5]
        first = None
        iterm, bterm = netlist.driver(chain.input_net)
        if iterm is not None:
            first = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        if via is not None and first is not None:
            start = self.arrival(first)
            end = self.arrival(f"{via.getName()}/Y")
            if start is not None and end is not None:
                result["chain_delay"] = end - start
                if result.get("slack") is not None:
                    result["slack_before"] = result["slack"] - result["chain_delay"]
        return result


def open_timing(args):
    import openroad
    # The Tech object must outlive the session; openroad crashes once it is collected.
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.tech_reference = tech
    run = design.evalTclString
    run(f"set_thread_count {args.threads}")
    for lib in args.liberty:
        if not Path(lib).is_file():
            odb_session.fail(CHECK, f"missing Liberty file {lib}")
        run(f"read_liberty {{{lib}}}")
    run(f"read_db {{{args.database}}}")
    # A SPEF goes in before the constraints, so that the port budgets take
    # their reference pins from the routed latencies. An estimate comes after
    # them, because it gives clock nets the clock wire RC only once the clocks
    # exist.
    run("set ::clock_tree_built 1")
    for sdc in args.sdc:
        if not Path(sdc).is_file():
            odb_session.fail(CHECK, f"missing SDC {sdc}")
    if args.spef:
        if not Path(args.spef).is_file():
            odb_session.fail(CHECK, f"missing SPEF {args.spef}")
        run(f"read_spef {{{args.spef}}}")
        for sdc in args.sdc:
            run(f"read_sdc {{{sdc}}}")
    elif args.parasitics:
        if not args.rc or not Path(args.rc).is_file():
            odb_session.fail(CHECK, f"missing RC script {args.rc}")
        run(f"source {{{args.rc}}}")
        for sdc in args.sdc:
            run(f"read_sdc {{{sdc}}}")
        run(f"estimate_parasitics -{args.parasitics}")
    else:
        odb_session.fail(CHECK, "timing needs --spef or --parasitics")
    run("report_worst_slack -min")
    block = openroad.get_db_block()
    if block is None:
        odb_session.fail(CHECK, f"{args.database} holds no block")
    return block, Timing(design)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(headers, rows, style):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]

    def line(row):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    rule = "  ".join("=" * width for width in widths)
    if style == "rst":
        return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])
    return "\n".join([line(cells[0]), rule.replace("=", "-")] + [line(row) for row in cells[1:]])


def median(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.1f}" if values else "-"


def report(chains, timing, style, title):
    total_buffers = sum(len(chain.buffers) for chain in chains)
    out = [title, ""]

    out.append("Hold-buffer chains and buffers by endpoint.")
    out.append("")
    rows = []
    for name in ENDPOINTS:
        members = [chain for chain in chains if chain.endpoint_class == name]
        buffers = sum(1 for chain in chains for cls in chain.buffer_class.values() if cls == name)
        row = [name, len(members), buffers]
        if timing:
            row += [median(chain.timing.get("skew") for chain in members),
                    median(chain.timing.get("slack_before") for chain in members)]
        rows.append(row)
    row = ["total", len(chains), total_buffers]
    if timing:
        row += [median(chain.timing.get("skew") for chain in chains),
                median(chain.timing.get("slack_before") for chain in chains)]
    rows.append(row)
    headers = ["Endpoint", "Chains", "Buffers"]
    if timing:
        headers += ["Skew (ps)", "Slack before (ps)"]
    out.append(table(headers, rows, style))
    out.append("")

    out.append("Hold-buffer chains and buffers by launch and capture clock relation.")
    out.append("")
    rows = []
    for name in RELATIONS:
        members = [chain for chain in chains if chain.relation == name]
        row = [name, len(members), sum(len(chain.buffers) for chain in members)]
        if timing:
            row += [median(chain.timing.get("skew") for chain in members),
                    median(chain.timing.get("slack_before") for chain in members)]
        rows.append(row)
    rows.append(["total", len(chains), total_buffers] + (["", ""] if timing else []))
    headers = ["Clock relation", "Chains", "Buffers"]
    if timing:
        headers += ["Skew (ps)", "Slack before (ps)"]
    out.append(table(headers, rows, style))
    out.append("")

    out.append("Chains by endpoint and clock relation (chains / buffers).")
    out.append("")
    rows = []
    for relation_name in RELATIONS:
        row = [relation_name]
        for endpoint in ENDPOINTS:
            members = [chain for chain in chains
                       if chain.relation == relation_name and chain.endpoint_class == endpoint]
            row.append(f"{len(members)} / {sum(len(chain.buffers) for chain in members)}")
        rows.append(row)
    out.append(table(["Clock relation"] + ENDPOINTS, rows, style))
    out.append("")

    ambiguous = sum(1 for chain in chains if len(chain.relations) > 1)
    depth = Counter(max(depth for _, depth in chain.buffers) for chain in chains)
    out.append(f"Chains whose fan-in cone holds more than one relation: {ambiguous}"
               f" (counted under the most skew-prone one).")
    out.append("Longest run of buffers per chain: "
               + ", ".join(f"{length}: {count}" for length, count in sorted(depth.items())) + ".")
    return "\n".join(out)


def write_details(path, chains):
    with open(path, "w") as stream:
        stream.write("# generated by scripts/hold_buffers.py\n")
        stream.write("input_net\tbuffers\tdepth\tendpoint\tendpoint_class\trelation\tlaunch"
                     "\tlaunch_ps\tcapture_ps\tskew_ps\tslack_ps\tchain_delay_ps\tslack_before_ps\n")
        for chain in chains:
            timing = chain.timing

            def number(key):
                value = timing.get(key)
                return "" if value is None else f"{value:.1f}"
            launch = "" if chain.launch is None else chain.launch[1]
            stream.write("\t".join([chain.input_net.getName(), str(len(chain.buffers)),
                                    str(chain.deepest[4]), chain.deepest[0], chain.endpoint_class,
                                    chain.relation, launch, number("launch"), number("capture"),
                                    number("skew"), number("slack"), number("chain_delay"),
                                    number("slack_before")]) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    odb = odb_session.require_odb(CHECK, __file__)
    parser = argparse.ArgumentParser(description="Classify hold-buffer chains of a placed design")
    parser.add_argument("database", type=Path, help=".odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--format", choices=["text", "rst"], default="text")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty files of one corner; with them the clock arrivals are measured")
    parser.add_argument("--spef")
    parser.add_argument("--parasitics", choices=["placement", "global_routing"],
                        help="estimate parasitics instead of reading a SPEF, for a CTS or global-route database")
    parser.add_argument("--rc", help="layer RC script sourced before the estimate")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--details", help="tab-separated file with one line per chain")
    parser.add_argument("--reset-ports", default=r"^rst_")
    parser.add_argument("--reset-sync", default=r"(^|/)u_\w*reset/")
    parser.add_argument("--title", default="Hold buffers")
    args = parser.parse_args()

    timing = None
    if args.liberty:
        if args.database.suffix != ".odb":
            odb_session.fail(CHECK, "timing needs an .odb database")
        if not args.database.is_file():
            odb_session.fail(CHECK, f"missing database {args.database}")
        block, timing = open_timing(args)
    else:
        _, block = odb_session.load_block(CHECK, odb, args.database, args.lef)

    netlist = Netlist(block, args.reset_ports, args.reset_sync)
    failures = []
    try:
        chains = find_chains(netlist, block)
    except Unclassified as error:
        odb_session.fail(CHECK, f"cannot trace the chains: {error}")
    classified = []
    for chain in chains:
        try:
            classify(netlist, chain, timing)
            classified.append(chain)
        except Unclassified as error:
            failures.append(f"chain from net {chain.input_net.getName()}: {error}")

    if not chains:
        odb_session.fail(CHECK, "no hold buffer found")
    print(report(classified, timing, args.format, args.title))
    if args.details:
        write_details(args.details, classified)
    buffers = sum(len(chain.buffers) for chain in chains)
    if failures:
        for line in failures[:20]:
            print(f"unclassified {line}")
        odb_session.fail(CHECK, f"{len(failures)} of {len(chains)} chains could not be classified")
    print(f"PASS {CHECK}: {len(chains)} chains, {buffers} hold buffers, every one classified", flush=True)


if __name__ == "__main__":
    main()
