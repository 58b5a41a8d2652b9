import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

TOP = "caisson_chip"
MODES = ["func", "shift", "capture", "mbist", "tap"]
GRADES = ["caisson", "caisson_125"]
CORNERS = {"slow": "max", "fast": "min"}
LIBERTY_CORNERS = ["slow", "typ", "fast"]
RC_SCALE = {"max": "1.12", "nom": "1", "min": "0.88"}
TOLERANCE_NS = 0.003
STA_TIMEOUT = 900

# the timer's warnings that a finished netlist of a padded die gives anyway: pad fillers, corners and
# bond pads have no timing view
EXPECTED_WARNINGS = re.compile(r"Warning 198: .* module (sg13g2_(Corner|Filler\d+)|bondpad_\w+) not found|"
                               r"Warning 1010: No common period")

failures = []


def report(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views(handoff):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v", "scan_definition.txt"]
    names += [f"{TOP}_{corner}.lib" for corner in LIBERTY_CORNERS]
    names += [f"{TOP}_{rc}.spef" for rc in RC_SCALE]
    names += [f"{mode}_{grade}.sdc" for grade in GRADES for mode in MODES]
    return [os.path.join(handoff, name) for name in names]


def check_files(args):
    missing = [os.path.basename(path) for path in views(args.handoff)
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report(not missing, "views", "all present" if not missing else "missing or empty: " + " ".join(missing))


def check_copies(args):
    for name, source in [(f"{TOP}.gds", os.path.join(args.final, f"{TOP}.gds")),
                         (f"{TOP}.v", os.path.join(args.final, f"{TOP}.v")),
                         ("scan_definition.txt", args.chains)]:
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path) or not os.path.isfile(source):
            report(False, f"copy {name}", f"{path} or {source} is missing")
            continue
        same = sha256(path) == sha256(source)
        report(same, f"copy {name}", f"identical to {source}" if same else f"differs from {source}")


def spef_body(path):
    unit = None
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for line in file:
            if line.startswith(b"*C_UNIT"):
                unit = line.split()[1].decode()
            elif not line.startswith(b"*DATE"):
                digest.update(line)
    return unit, digest.hexdigest()


def check_spef(args):
    bodies = {}
    for rc, scale in RC_SCALE.items():
        path = os.path.join(args.handoff, f"{TOP}_{rc}.spef")
        if not os.path.isfile(path):
            report(False, f"spef {rc}", f"{path} is missing")
            continue
        unit, bodies[rc] = spef_body(path)
        report(unit == scale, f"spef {rc}", f"capacitance unit {unit} pF, {scale} expected")
    if len(set(bodies.values())) > 1:
        report(False, "spef sets", "the sets differ in more than their capacitance unit")


# A command at the start of a line or after a bracket, or a path from the root, reaches outside.
OUTSIDE = re.compile(r"(^|[\[;{]\s*)(source|read_sdc|include|set_propagated_clock_helper)\b|"
                     r"(^|[\s\[{\"])/(opt|work|var|home|tmp|usr)/|\[info |::env|at_mean_arrival|"
                     r"mean_clock_arrival|clock_tree_built")


def check_sdc_text(mode, grade, path):
    if not os.path.isfile(path):
        report(False, f"sdc {mode} {grade} text", f"{path} is missing")
        return
    found = []
    clocks = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            if OUTSIDE.search(line):
                found.append(f"line {number}: {line.strip()[:80]}")
            clocks += line.startswith(("create_clock", "create_generated_clock"))
    report(not found and clocks > 0, f"sdc {mode} {grade} text",
           f"{clocks} clocks, stands alone" if not found and clocks else
           f"{clocks} clocks; " + "; ".join(found[:3]))


def sta(args, corner, grade, sdc, reference, log):
    env = dict(os.environ, CORNER=corner, GRADE=grade, SDC=sdc, REFERENCE="1" if reference else "0",
               NETLIST=os.path.join(args.handoff, f"{TOP}.v"),
               SPEF=os.path.join(args.handoff, f"{TOP}_{CORNERS[corner]}.spef"))
    with open(log, "w") as output:
        try:
            status = subprocess.run(["sta", "-no_init", "-exit", os.path.join(args.scripts, "handoff_timing.tcl")],
                                    env=env, stdout=output, stderr=subprocess.STDOUT, timeout=STA_TIMEOUT,
                                    cwd=args.root).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, parse_sta(log)


def parse_sta(log):
    result = {"warnings": [], "errors": [], "check_setup": None}
    with open(log) as file:
        for line in file:
            line = line.rstrip("\n")
            if result["check_setup"] is not None:
                result["check_setup"].append(line.strip())
            elif line == "check_setup":
                result["check_setup"] = []
            elif match := re.match(r"worst slack (max|min) (\S+)", line):
                result[match.group(1)] = float(match.group(2))
            elif line.startswith("clocks "):
                result["clocks"] = line.split()[1:]
            elif line.startswith("propagated "):
                result["propagated"] = line.split()[1:]
            elif re.match(r"(Error|\[ERROR)", line):
                result["errors"].append(line)
            elif re.match(r"(Warning|\[WARNING)", line) and not EXPECTED_WARNINGS.search(line):
                result["warnings"].append(line)
    return result


def final_mode_figures(args, mode):
    path = os.path.join(args.final, "modes", f"{mode}.rpt")
    if not os.path.isfile(path):
        return "no final/modes report"
    slacks = re.findall(r"^worst slack (max|min) (\S+)", open(path).read(), re.M)
    return "final/modes: " + ", ".join(f"{'setup' if side == 'max' else 'hold'} {value}" for side, value in slacks)


def check_timing(args, modes):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for grade in GRADES:
            for mode in modes:
                for corner in CORNERS:
                    for kind, sdc in [("handoff", os.path.join(args.handoff, f"{mode}_{grade}.sdc")),
                                      ("constraints", os.path.join(args.root, "constraints", f"{mode}.sdc"))]:
                        log = os.path.join(args.logs, f"timing_{mode}_{grade}_{corner}_{kind}.log")
                        jobs[mode, grade, corner, kind] = pool.submit(sta, args, corner, grade, sdc,
                                                                      kind == "constraints", log)
    for grade in GRADES:
        for mode in modes:
            for corner in CORNERS:
                check_mode_timing(args, jobs, mode, grade, corner)


def check_mode_timing(args, jobs, mode, grade, corner):
    name = f"sdc {mode} {grade} {corner}"
    (status, handoff), (reference_status, reference) = \
        jobs[mode, grade, corner, "handoff"].result(), jobs[mode, grade, corner, "constraints"].result()
    problems = []
    for kind, run_status, result in [("hand-off", status, handoff), ("constraints", reference_status, reference)]:
        if run_status != 0:
            problems.append(f"{kind} session ended with {run_status}")
        problems += [f"{kind}: {line}" for line in result["errors"] + result["warnings"]][:3]
        if "max" not in result or "min" not in result:
            problems.append(f"{kind}: no worst slack in the log")
    if handoff.get("clocks") != reference.get("clocks"):
        problems.append(f"clocks {handoff.get('clocks')} against {reference.get('clocks')}")
    if handoff["check_setup"] is None or handoff["check_setup"] != reference["check_setup"]:
        summary = lambda lines: [line for line in lines or [] if line.startswith("Warning")] or lines
        problems.append(f"check_setup gives {summary(handoff['check_setup'])} against "
                        f"{summary(reference['check_setup'])}")
    if handoff.get("propagated") != reference.get("propagated"):
        problems.append(f"propagated clocks {handoff.get('propagated')} against {reference.get('propagated')}")
    figures = []
    for side, label in [("max", "setup"), ("min", "hold")]:
        if side in handoff and side in reference:
            gap = handoff[side] - reference[side]
            figures.append(f"{label} {handoff[side]:+.4f} (constraints {reference[side]:+.4f}, {gap * 1000:+.1f} ps)")
            if abs(gap) > TOLERANCE_NS:
                problems.append(f"{label} differs by {gap * 1000:+.1f} ps")
    text = ", ".join(figures)
    if handoff["check_setup"]:
        text += f"; check_setup as for the constraints: {' '.join(handoff['check_setup'])}"
    if corner == "slow" and grade == args.layout_grade:
        text += f"; {final_mode_figures(args, mode)}"
    report(not problems, name, "; ".join(problems) if problems else text)


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins.setdefault(pin, [])
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
    return size, pins


def layer_map(path):
    shapes, labels = {}, {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            if words[0] == "NAME" and words[1].endswith("/PIN"):
                labels[words[1][:-4]] = (int(words[2]), int(words[3]))
            elif words[1] == "PIN,LEFPIN":
                shapes[words[0]] = (int(words[2]), int(words[3]))
    return shapes, labels


def check_lef(args):
    import klayout.db as db

    lef = os.path.join(args.handoff, f"{TOP}.lef")
    gds = os.path.join(args.handoff, f"{TOP}.gds")
    if not os.path.isfile(lef) or not os.path.isfile(gds):
        report(False, "lef", f"{lef} or {gds} is missing")
        return
    size, pins = read_lef(lef)
    shape_layers, label_layers = layer_map(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map"))

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    boundary = layout.find_layer(189, 4)
    box = top.bbox_per_layer(boundary) if boundary is not None else top.bbox()
    die = (round(box.width() * layout.dbu, 3), round(box.height() * layout.dbu, 3))
    report(size == die, "lef die", f"LEF {size} um, GDS boundary {die} um")

    labels = {}
    for layer, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            point = shape.text_pos
            labels.setdefault(shape.text_string, []).append((layer, point.x * layout.dbu, point.y * layout.dbu))
    rectangles = {}
    for layer, (number, datatype) in shape_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                edge = shape.bbox()
                rectangles.setdefault(layer, set()).add(
                    tuple(round(value * layout.dbu, 3) for value in (edge.left, edge.bottom, edge.right, edge.top)))

    problems = []
    faulty = []
    shapes = 0
    for pin, ports in sorted(pins.items()):
        if not ports:
            faulty.append(pin)
            problems.append(f"{pin} has no shape")
        unmatched = unlabelled = 0
        for layer, rect in ports:
            shapes += 1
            rect = tuple(round(value, 3) for value in rect)
            unmatched += rect not in rectangles.get(layer, set())
            unlabelled += not [label for label in labels.get(pin, []) if label[0] == layer and
                               rect[0] <= label[1] <= rect[2] and rect[1] <= label[2] <= rect[3]]
        if unmatched or unlabelled:
            first = ports[0]
            faulty.append(pin)
            problems.append(f"{pin} ({len(ports)} shapes, first {first[0]} {first[1]}): "
                            f"{unmatched} without a GDS pin shape, {unlabelled} without a GDS label of its name")
    unlisted = sorted(set(labels) - set(pins))
    if unlisted:
        problems.append("GDS labels without a LEF pin: " + " ".join(unlisted[:5]))
    report(not problems and pins, "lef pins",
           f"{len(pins)} pins, {shapes} shapes, each on a GDS pin shape with its label" if not problems and pins
           else f"{len(problems)} faults, on {' '.join(faulty)}; " + "; ".join(problems[:4]))


def liberty_arcs(path):
    arcs = {}
    pin = related = kind = None
    table = None
    with open(path) as file:
        for line in file:
            if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line):
                pin = match.group(1)
            elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line):
                related = match.group(1)
            elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
                kind = match.group(1)
            elif match := re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
                table = match.group(1)
            elif table and (match := re.match(r'\s*values\s*\(\s*"([-0-9.eE]+)', line)):
                if kind in ("rising_edge", "falling_edge", "combinational"):
                    key = (pin, related, kind, table)
                    arcs[key] = max(arcs.get(key, float("-inf")), float(match.group(1)))
                table = None
    return arcs


def check_liberty(args):
    paths = [os.path.join(args.handoff, f"{TOP}_{corner}.lib") for corner in LIBERTY_CORNERS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        report(False, "liberty", "missing: " + " ".join(missing))
        return
    log = os.path.join(args.logs, "liberty.log")
    with open(log, "w") as output:
        script = "".join(f"read_liberty {path}\n" for path in paths)
        script += "foreach cell [get_lib_cells */*] { puts \"cell [get_full_name $cell]\" }\n"
        status = subprocess.run(["sta", "-no_init"], input=script + "exit\n", text=True, stdout=output,
                                stderr=subprocess.STDOUT, timeout=STA_TIMEOUT).returncode
    text = open(log).read()
    cells = re.findall(r"^cell (\S+)", text, re.M)
    faults = re.findall(r"^(?:Error|Warning).*", text, re.M)
    _, pins = read_lef(os.path.join(args.handoff, f"{TOP}.lef"))
    signals = {pin for pin in pins if pin not in ("VDD", "VSS", "IOVDD", "IOVSS")}
    differing = []
    for path in paths:
        named = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', open(path).read(), re.M))
        if named != signals:
            differing.append(f"{os.path.basename(path)} has {len(named)} pins ({len(named - signals)} not in the LEF, "
                             f"{len(signals - named)} missing)")
    good = status == 0 and not faults and len(cells) == 3 and not differing
    report(good, "liberty read", f"{len(cells)} cells read, each with the LEF's {len(signals)} signal pins" if good
           else "; ".join(differing + faults[:3] + [f"{len(cells)} cells read, exit {status}"]))

    arcs = [liberty_arcs(path) for path in paths]
    common = set(arcs[0]) & set(arcs[1]) & set(arcs[2])
    disordered = [key for key in sorted(common) if not arcs[0][key] > arcs[1][key] > arcs[2][key]]
    report(common and not disordered, "liberty corners",
           f"{len(common)} output arcs, each slowest at slow and fastest at fast" if common and not disordered
           else f"{len(disordered)} of {len(common)} arcs out of order, first {disordered[:2]}")


def check_power_netlist(args):
    path = os.path.join(args.handoff, f"{TOP}.pg.v")
    if not os.path.isfile(path):
        report(False, "lvs netlist", f"{path} is missing")
        return
    text = open(path).read()
    instances = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    unpowered = [name for master, name, pins in instances
                 if not re.search(r"\.\\?(VDD!?|vdd)\s*\(", pins) or not re.search(r"\.\\?(VSS!?|vss)\s*\(", pins)]
    report(instances and not unpowered, "lvs netlist",
           f"{len(instances)} instances, each with its supply pins connected" if instances and not unpowered
           else f"{len(unpowered)} of {len(instances)} instances without supply pins, first {unpowered[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--layout-grade", required=True)
    parser.add_argument("--only", action="append", default=[],
                        help="files, copies, spef, sdc, sdc:MODE, lef, liberty, netlist")
    args = parser.parse_args()
    args.root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    args.scripts = os.path.join(args.root, "checks")
    only = set(args.only)
    wanted = lambda part: not only or part in only
    os.makedirs(args.logs, exist_ok=True)
    modes = [mode for mode in MODES if wanted("sdc") or f"sdc:{mode}" in only]

    if wanted("files"):
        check_files(args)
    if wanted("copies"):
        check_copies(args)
    if wanted("spef"):
        check_spef(args)
    for grade in GRADES:
        for mode in modes:
            check_sdc_text(mode, grade, os.path.join(args.handoff, f"{mode}_{grade}.sdc"))
    if modes:
        check_timing(args, modes)
    if wanted("lef"):
        check_lef(args)
    if wanted("liberty"):
        check_liberty(args)
    if wanted("netlist"):
        check_power_netlist(args)

    print(f"{'FAIL' if failures else 'PASS'} hand-off views: {len(failures)} checks failed"
          + (": " + ", ".join(failures) if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
