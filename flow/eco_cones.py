#!/usr/bin/env python3
"""Functional patch between a routed netlist and a new synthesis of changed RTL.

usage: eco_cones.py OLD.v NEW.v BASE.v LEF_DIR PATTERNS OUT.tcl

The registers that PATTERNS names, and every register of the new netlist that the old one lacks,
take the fan-in cones of their data and enable pins from the new netlist. The old cones of those
pins, and registers that the new netlist no longer has, are swept where nothing else reads them.
OUT.tcl holds the edits as calls of the procs in eco_time_base.tcl.
"""
import os
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]r?q_")
GATE = re.compile(r"^sg13g2_s?lgcp_")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
ANTENNA = "sg13g2_antennanp"
BOUNDARY = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad|bondpad)")

# modules whose source the patch changes
CHANGED_MODULES = {"", "u_core", "u_core.u_timebase", "u_core.u_config_regs", "u_core.u_jtag_tap"}

# pins of a register that the patch never traces: clock, reset and scan
KEPT_PINS = {"CLK", "GATE_N", "RESET_B", "SCE", "SCD"}


def fail(message):
    print("eco cones: FAIL " + message)
    sys.exit(1)


def lef_outputs(lef_dir):
    outputs = defaultdict(set)
    for name in ("sg13g2_stdcell.lef",):
        macro = pin = None
        for line in open(lef_dir + "/" + name):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def parse(path):
    """Instances (name: (master, {pin: net})) of a flat gate-level netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    if re.search(r"\bassign\b", body):
        fail("%s has assign statements, which this patch does not follow" % path)
    insts = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg|supply[01])\b", statement):
            continue
        match = re.match(identifier + r"\s+" + identifier + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail("%s: statement not understood: %s" % (path, statement[:120]))
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text):
            if net.startswith("{"):
                # a bus in concatenation, its most significant bit first
                bits = [bit for bit in re.split(r"\s*,\s*", net.strip("{} \n")) if bit]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = plain(bit)
            elif net:
                pins[pin] = plain(net)
        insts[plain(name)] = (master, pins)
    return insts


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def unchanged_modules(new, base):
    """Modules whose cells and inner nets the new synthesis left exactly as the base one made them.
    Their cells keep their names in the layout, so a cone stops at their outputs."""
    def signatures(insts):
        modules = defaultdict(set)
        for name, (master, pins) in insts.items():
            module = module_of(name)
            inner = tuple(sorted((pin, net if net.startswith(module + ".") else "outside")
                                 for pin, net in pins.items()))
            modules[module].add((name, master, inner))
        return modules
    new_modules = signatures(new)
    base_modules = signatures(base)
    same = {module for module, cells in new_modules.items()
            if module and base_modules.get(module) == cells}
    print("eco cones: %d of %d modules unchanged by the new synthesis; changed: %s"
          % (len(same), len(new_modules), " ".join(sorted(m or "(top)" for m in new_modules if m not in same))))
    return same


def is_state(master):
    return bool(FLOP.match(master) or LATCH.match(master) or GATE.match(master))


class Netlist:
    def __init__(self, path, outputs):
        self.insts = parse(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if pin in outputs.get(master, ()) or (BOUNDARY.match(master) and pin in OUTPUT_GUESS):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.insts[name][0]


# outputs of macros and pads, which the standard-cell LEF does not describe
OUTPUT_GUESS = {"p2c", "A_DOUT", "B_DOUT"} | {"A_DOUT[%d]" % bit for bit in range(64)} | {"B_DOUT[%d]" % bit for bit in range(64)}


def macro_output(master, pin):
    return BOUNDARY.match(master) and (pin == "p2c" or "DOUT" in pin)


def main():
    if len(sys.argv) != 7:
        fail("usage: eco_cones.py OLD.v NEW.v BASE.v LEF_DIR PATTERNS OUT.tcl")
    old_path, new_path, base_path, lef_dir, patterns_path, out_path = sys.argv[1:]
    outputs = lef_outputs(lef_dir)
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    base = parse(base_path)
    unchanged = unchanged_modules(new.insts, base)
    for netlist in (old, new):
        for name, (master, pins) in netlist.insts.items():
            if BOUNDARY.match(master):
                for pin, net in pins.items():
                    if macro_output(master, pin):
                        netlist.driver[net] = (name, pin)
                        netlist.loads[net] = [load for load in netlist.loads[net] if load != (name, pin)]

    patterns = [line.split()[0] for line in open(patterns_path) if line.strip() and not line.startswith("#")]
    regex = re.compile("|".join("(?:%s)" % re.escape(p).replace(r"\*", ".*") for p in patterns))

    new_state = {n for n, (m, _) in new.insts.items() if is_state(m)}
    old_state = {n for n, (m, _) in old.insts.items() if is_state(m)}
    added = sorted(new_state - set(old.insts))
    removed = sorted(n for n in old_state if n not in new.insts and FLOP.match(old.master(n))
                     and not n.startswith(("scan_", "clock_", "eco_", "spare_")))
    changed = sorted(n for n in new_state if n in old.insts and regex.fullmatch(n))
    unmatched = [p for p in patterns if not any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), n) for n in changed)]
    if unmatched:
        fail("patterns that match no register of both netlists: " + " ".join(unmatched))

    # new cones, from each traced pin back to registers, macros, pads and ties
    cone = set()
    boundary = set()
    targets = []
    for name in added + changed:
        master, pins = new.insts[name]
        for pin, net in pins.items():
            if pin in KEPT_PINS or pin in outputs.get(master, ()):
                continue
            targets.append((name, pin, net))
    work = [net for _, _, net in targets]
    seen = set()
    while work:
        net = work.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net not in new.driver:
            fail("net %s of the new netlist has no driver" % net)
        inst, pin = new.driver[net]
        master, pins = new.insts[inst]
        # a cell that a wrapper names (a reset mux, say) is the same cell in both netlists
        named = not re.search(r"\._\d+_$", inst) and module_of(inst) not in CHANGED_MODULES
        kept = (module_of(inst) in unchanged or named) and inst in old.insts and pin in old.insts[inst][1]
        if is_state(master) or BOUNDARY.match(master) or kept:
            boundary.add(net)
            continue
        cone.add(inst)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs.get(master, ()):
                work.append(input_net)

    # every reader of a new register must be in the patch
    for name in added:
        master, pins = new.insts[name]
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                for load, load_pin in new.loads[net]:
                    if load not in cone and load not in added and load not in changed:
                        fail("new register %s feeds %s/%s outside the patch" % (name, load, load_pin))

    # nets of the old netlist for the boundary of the new cones
    net_map = {}
    for net in sorted(boundary):
        inst, pin = new.driver[net]
        if inst in added:
            continue
        if inst not in old.insts:
            fail("boundary register %s of the new cones is not in the layout" % inst)
        old_net = old.insts[inst][1].get(pin)
        if old_net is None:
            fail("%s/%s has no net in the layout" % (inst, pin))
        net_map[net] = old_net

    # old cones of the traced pins, swept where nothing else reads them
    cut = set()
    for name in changed:
        master, pins = new.insts[name]
        for pin in pins:
            if pin not in KEPT_PINS and pin not in outputs.get(master, ()):
                cut.add((name, pin))
    dead = set(removed)
    candidates = set()
    work = []
    for name, pin in cut:
        net = old.insts[name][1].get(pin)
        if net is not None:
            work.append(net)
    for name in removed:
        for pin, net in old.insts[name][1].items():
            if pin not in outputs.get(old.master(name), ()):
                work.append(net)
    seen = set()
    while work:
        net = work.pop()
        if net in seen or net.startswith("1'b") or net not in old.driver:
            continue
        seen.add(net)
        inst, pin = old.driver[net]
        master, pins = old.insts[inst]
        if is_state(master) or BOUNDARY.match(master) or master == ANTENNA:
            continue
        candidates.add(inst)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs.get(master, ()):
                work.append(input_net)

    reused = set(net_map.values())

    def live_load(load):
        inst, pin = load
        if inst in dead or (inst, pin) in cut:
            return False
        return old.master(inst) != ANTENNA

    changed_flag = True
    while changed_flag:
        changed_flag = False
        for inst in sorted(candidates - dead):
            master, pins = old.insts[inst]
            output_nets = [net for pin, net in pins.items() if pin in outputs.get(master, ())]
            if all(net not in reused and not any(live_load(load) for load in old.loads[net]) for net in output_nets):
                dead.add(inst)
                changed_flag = True
    for name in removed:
        for pin, net in old.insts[name][1].items():
            if pin in outputs.get(old.master(name), ()):
                # scan links through a dropped register are mended by the scan stage
                readers = [load for load in old.loads[net] if live_load(load) and load[1] != "SCD"
                           and not LATCH.match(old.master(load[0]))]
                if readers:
                    fail("removed register %s still feeds %s" % (name, readers[0]))
    dead_nets = set()
    for inst in dead:
        master, pins = old.insts[inst]
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                dead_nets.add(net)
    antennas = sorted(inst for inst, (master, pins) in old.insts.items()
                      if master == ANTENNA and any(net in dead_nets for net in pins.values()))

    # the edit script
    def new_net(net):
        if net.startswith("1'b"):
            fail("constant %s on a traced pin" % net)
        return net_map.get(net, "eco_" + net)

    with open(out_path, "w") as out:
        out.write("# generated by flow/eco_cones.py from %s and %s\n" % (old_path, new_path))
        for name in sorted(dead) + antennas:
            out.write("eco_remove {%s}\n" % name)
        for name in added:
            out.write("eco_register {%s} %s\n" % (name, new.master(name)))
        for inst in sorted(cone):
            out.write("eco_cell {eco_%s} %s\n" % (inst, new.master(inst)))
        for inst in sorted(cone):
            master, pins = new.insts[inst]
            for pin, net in sorted(pins.items()):
                out.write("eco_connect {eco_%s} %s {%s}\n" % (inst, pin, new_net(net)))
        for name in added:
            master, pins = new.insts[name]
            for pin, net in sorted(pins.items()):
                if pin in ("CLK", "RESET_B"):
                    out.write("eco_like {%s} %s {%s}\n" % (name, pin, sibling(new, old, net, pin, [name])))
                else:
                    out.write("eco_connect {%s} %s {%s}\n" % (name, pin, new_net(net)))
        for name, pin, net in targets:
            if name in changed:
                out.write("eco_connect {%s} %s {%s}\n" % (name, pin, new_net(net)))

    print("eco cones: %d registers added, %d removed, %d with new cones; %d cells copied, "
          "%d old cells swept (%d antenna diodes); %d boundary nets"
          % (len(added), len(removed), len(changed), len(cone), len(dead) - len(removed),
             len(antennas), len(net_map)))
    print("eco cones: added " + " ".join(added[:4]) + " ...")
    print("eco cones: removed " + " ".join(removed))


def sibling(new, old, net, pin, added):
    """A register of both netlists on the same clock or reset net, to copy the layout's net from."""
    best = None
    for inst, load_pin in new.loads[net]:
        if load_pin == pin and inst not in added and inst in old.insts and pin in old.insts[inst][1]:
            shared = len(os.path.commonprefix([inst, added[0]]))
            if best is None or shared > best[0]:
                best = (shared, inst)
    if best is None:
        fail("no register of the layout shares %s of the new registers" % pin)
    return best[1]


if __name__ == "__main__":
    main()
