import argparse
import csv
import fnmatch
import glob
import os
import re
import statistics
import sys
from collections import defaultdict

SIGNOFF_MODES = ("func", "shift", "capture", "mbist", "tap")
FLOW_MODE = "flow"
CORNERS = ("fast", "slow")


def read_tsv(path):
    with open(path, newline="") as source:
        return list(csv.DictReader(source, delimiter="\t"))


def number(text):
    return None if text in ("", "-") else float(text)


def stem(name):
    return re.sub(r"\d+", "#", name.split(".")[-1])


def components(path, pattern):
    names = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                if fnmatch.fnmatchcase(name, pattern):
                    names.append(name)
    return names


def binding_label(row, rows):
    # Modes time most core paths alike, so every mode within a picosecond of the binding slack
    # at the same endpoint and corner is named.
    modes = {r["mode"] for r in rows if r["corner"] == row["corner"]
             and r["endpoint"] == row["endpoint"] and r["slack"] <= row["slack"] + 0.001}
    names = [mode for mode in SIGNOFF_MODES if mode in modes]
    return f"{row['corner']}: " + ("all five modes" if len(names) == len(SIGNOFF_MODES)
                                   else " ".join(names))


class Release:
    def __init__(self, folder, pattern, margin, stages):
        self.folder = folder
        self.margin = margin
        self.cells = {row["cell"]: row for row in read_tsv(os.path.join(folder, "cells.tsv"))}
        self.hold = {name: row for name, row in self.cells.items() if row["chain"] != "-"}

        # path rows of every session, with each hold cell's rows
        self.rows = []
        self.sessions = []
        for path in sorted(glob.glob(os.path.join(folder, "paths_*_*.tsv"))):
            mode, corner = os.path.basename(path)[len("paths_"):-len(".tsv")].rsplit("_", 1)
            self.sessions.append((mode, corner))
            for row in read_tsv(path):
                for key in ("chain_delay", "hold_delay", "slack", "slack_without_chain",
                            "slack_without_hold", "endpoint_slack", "launch_arrival",
                            "capture_arrival"):
                    row[key] = number(row[key])
                row["chain_cells"] = row["chain_cells"].split(",") if row["chain_cells"] else []
                self.rows.append(row)
        missing = [(mode, corner) for mode in SIGNOFF_MODES for corner in CORNERS
                   if (mode, corner) not in self.sessions]
        if missing:
            sys.exit(f"{folder}: no paths for " + ", ".join(f"{m}/{c}" for m, c in missing))
        self.rows_of = defaultdict(list)
        for row in self.rows:
            for cell in row["chain_cells"]:
                self.rows_of[cell].append(row)

        # memories, by their clock pins (A_CLK, B_CLK)
        self.memories = {row["register"] for row in
                         read_tsv(os.path.join(folder, "registers_func_fast.tsv"))
                         if row["clock_pin"].endswith("_CLK")}

        # repair stage of each hold cell: the first earlier layout that has it
        self.stage = {}
        for stage, path in stages:
            for name in components(path, pattern):
                if name in self.hold and name not in self.stage:
                    self.stage[name] = stage
        for name in self.hold:
            self.stage.setdefault(name, "final")

        self.arrivals = {}
        self.classify()

    def kind(self, name, gate):
        if name.startswith("port:"):
            return "port"
        if name in self.memories:
            return "sram"
        return "ungated" if gate == "-" else "gated"

    def relation(self, row):
        launch = self.kind(row["launch"], row["launch_gate"])
        capture = self.kind(row["capture"], row["capture_gate"])
        text = f"{launch} > {capture}"
        if launch == capture == "gated":
            text += " (same gate)" if row["launch_gate"] == row["capture_gate"] else " (other gate)"
        return text

    def classify(self):
        # Each hold cell takes the class of its binding row: among the sign-off paths through it
        # that need its chain (or, failing that, any hold cell of the path), the one with the
        # least slack. Cells that no sign-off path needs take the path nearest to needing them.
        self.info = {}
        for cell in self.hold:
            rows = self.rows_of.get(cell, [])
            signoff = [r for r in rows if r["mode"] in SIGNOFF_MODES]
            flow = [r for r in rows if r["mode"] == FLOW_MODE]
            info = {"cell": cell, "area": float(self.hold[cell]["area"]), "stage": self.stage[cell],
                    "master": self.hold[cell]["master"], "chain": self.hold[cell]["chain"],
                    "binding": "-", "flow": "-"}
            alone = [r for r in signoff if r["slack_without_chain"] < 0]
            together = [r for r in signoff if r["slack_without_hold"] < 0]
            if alone:
                info["need"] = "needed by its chain alone"
                row = min(alone, key=lambda r: r["slack"])
            elif together:
                info["need"] = "needed with other chains"
                row = min(together, key=lambda r: r["slack"])
            elif signoff:
                row = min(signoff, key=lambda r: r["slack_without_hold"])
                if row["slack_without_hold"] < self.margin:
                    info["need"] = f"only for the {self.margin:g} ns margin"
                else:
                    info["need"] = "not needed in sign-off"
            else:
                info["need"] = "untimed in sign-off"
                row = min(flow, key=lambda r: r["slack_without_hold"]) if flow else None
            if signoff:
                info["binding"] = binding_label(row, signoff)
            if not (alone or together):
                needs = [r for r in flow if r["slack_without_hold"] < self.margin]
                info["flow"] = ("flow constraints need it" if needs else
                                "flow constraints do not" if flow else "flow constraints not run")
            short = {(r["mode"], r["corner"]) for r in signoff if r["slack_without_hold"] < 0}
            corners = [corner for corner in CORNERS if any(c == corner for _, c in short)]
            modes = [mode for mode in SIGNOFF_MODES if any(m == mode for m, _ in short)]
            info["short"] = (" and ".join(corners) + ": " + " ".join(modes)) if short else "-"
            info["row"] = row
            if row is None:
                info.update(capture_branch="untimed", launch_branch="untimed",
                            relation="untimed", check="untimed", pin="untimed", skew=None)
            else:
                info.update(
                    capture_branch=self.branch(row["capture"], row["capture_branch"]),
                    launch_branch=self.branch(row["launch"], row["launch_branch"]),
                    relation=self.relation(row), check=row["check"], pin=self.pin(row),
                    skew=self.tree_skew(row))
            self.info[cell] = info

    def pin(self, row):
        if row["capture"].startswith("port:"):
            return "output port"
        pin = row["endpoint"].rsplit("/", 1)[-1]
        if row["capture"] in self.memories:
            return "memory " + re.sub(r"\[\d+\]$", "", pin)
        return {"D": "data (D)", "SCD": "scan data (SCD)", "RESET_B": "reset (RESET_B)"}.get(
            pin, pin)

    def arrival(self, mode, corner, register, endpoint):
        # early arrival at a register's clock pin; memories have one clock pin per port
        key = (mode, corner)
        if key not in self.arrivals:
            table = defaultdict(dict)
            for row in read_tsv(os.path.join(self.folder, f"registers_{mode}_{corner}.tsv")):
                table[row["register"]][row["clock_pin"]] = number(row["early"])
            self.arrivals[key] = table
        pins = self.arrivals[key].get(register, {})
        if register in self.memories and endpoint:
            return pins.get(endpoint.rsplit("/", 1)[-1][0] + "_CLK")
        return next(iter(pins.values()), None)

    def tree_skew(self, row):
        # Both arrivals are early ones, so the skew is the tree's own, without the derates
        # that the check applies to each side.
        if row["launch"].startswith("port:") or row["capture"].startswith("port:"):
            return None
        launch = self.arrival(row["mode"], row["corner"], row["launch"], "")
        capture = self.arrival(row["mode"], row["corner"], row["capture"], row["endpoint"])
        if launch is None or capture is None:
            return None
        return capture - launch

    def branch(self, name, branch):
        return "port" if name.startswith("port:") else branch

    def table(self, key):
        count = defaultdict(int)
        area = defaultdict(float)
        for info in self.info.values():
            value = key(info)
            count[value] += 1
            area[value] += info["area"]
        return count, area


def print_table(title, releases, key):
    tables = [release.table(key) for release in releases]
    values = set()
    for count, _ in tables:
        values |= set(count)
    values = sorted(values, key=lambda v: (-tables[-1][0].get(v, 0), str(v)))
    width = max([len(title)] + [len(str(v)) for v in values])
    head = f"{title:<{width}}"
    for release in releases:
        name = os.path.basename(os.path.normpath(release.folder))
        head += f" {name + ' cells':>10} {name + ' um2':>11}"
    if len(releases) == 2:
        head += f" {'cells +/-':>10}"
    print(head)
    for value in values:
        line = f"{str(value):<{width}}"
        for count, area in tables:
            line += f" {count.get(value, 0):>10} {area.get(value, 0.0):>11.1f}"
        if len(releases) == 2:
            line += f" {tables[1][0].get(value, 0) - tables[0][0].get(value, 0):>+10}"
        print(line)
    line = f"{'total':<{width}}"
    for count, area in tables:
        line += f" {sum(count.values()):>10} {sum(area.values()):>11.1f}"
    if len(releases) == 2:
        line += f" {sum(tables[1][0].values()) - sum(tables[0][0].values()):>+10}"
    print(line)
    print()


def print_matrix(release):
    count, _ = release.table(lambda i: (i["capture_branch"], i["launch_branch"]))
    captures = sorted({c for c, _ in count})
    launches = sorted({l for _, l in count})
    print(f"{os.path.basename(os.path.normpath(release.folder))}: hold cells by capture branch "
          "(rows) and launch branch (columns)")
    print(f"{'':<10}" + "".join(f"{l:>9}" for l in launches) + f"{'total':>9}")
    for capture in captures:
        line = f"{capture:<10}"
        for launch in launches:
            line += f"{count.get((capture, launch), 0):>9}"
        line += f"{sum(v for (c, _), v in count.items() if c == capture):>9}"
        print(line)
    print()


def print_skew(releases):
    print("clock arrival at the registers of each cell's binding path (ns, mean): the launch "
          "early and the capture late one as the check takes them, and the tree's skew between "
          "the two early arrivals")
    print(f"{'release':<8} {'launch > capture':<28} {'corner':<6} {'cells':>6} {'launch':>7} "
          f"{'capture':>7} {'checked':>8} {'tree':>7}")
    for release in releases:
        name = os.path.basename(os.path.normpath(release.folder))
        groups = defaultdict(list)
        for info in release.info.values():
            row = info["row"]
            if row is None or row["launch_arrival"] is None or row["capture_arrival"] is None:
                continue
            groups[(info["relation"], row["corner"])].append(info)
        for (relation, corner), members in sorted(groups.items(), key=lambda g: -len(g[1])):
            rows = [m["row"] for m in members]
            launch = sum(r["launch_arrival"] for r in rows) / len(rows)
            capture = sum(r["capture_arrival"] for r in rows) / len(rows)
            skews = [m["skew"] for m in members if m["skew"] is not None]
            tree = f"{sum(skews) / len(skews):+7.3f}" if skews else f"{'-':>7}"
            print(f"{name:<8} {relation:<28} {corner:<6} {len(rows):>6} {launch:>7.3f} "
                  f"{capture:>7.3f} {capture - launch:>+8.3f} {tree}")
    print()


def print_branch_arrivals(releases):
    # In the capture mode every register takes the core clock, the RMII and TCK ones through the
    # test branch, so the branches compare on one clock.
    print("register clock arrival by branch (late, ns) in the capture mode")
    print(f"{'release':<8} {'corner':<6} {'branch':<8} {'gating':<8} {'registers':>9} "
          f"{'least':>7} {'median':>7} {'most':>7}")
    for release in releases:
        name = os.path.basename(os.path.normpath(release.folder))
        for corner in CORNERS:
            path = os.path.join(release.folder, f"registers_capture_{corner}.tsv")
            groups = defaultdict(list)
            for row in read_tsv(path):
                late = number(row["late"])
                if late is None:
                    continue
                gating = "sram" if row["clock_pin"].endswith("_CLK") else (
                    "ungated" if row["gate"] == "-" else "gated")
                groups[(row["branch"], gating)].append(late)
            for (branch, gating), times in sorted(groups.items()):
                print(f"{name:<8} {corner:<6} {branch:<8} {gating:<8} {len(times):>9} "
                      f"{min(times):>7.3f} {statistics.median(times):>7.3f} {max(times):>7.3f}")
    print()


def print_names(releases):
    print("cells named as hold repair, by master")
    for release in releases:
        name = os.path.basename(os.path.normpath(release.folder))
        masters = defaultdict(int)
        for row in release.hold.values():
            masters[row["master"]] += 1
        chains = {row["chain"] for row in release.hold.values()}
        print(f"  {name}: {len(release.hold)} cells in {len(chains)} chains, " +
              ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    print("other buffers between two hold cells of a path, or driven by a hold cell")
    for release in releases:
        name = os.path.basename(os.path.normpath(release.folder))
        between = set()
        for row in release.rows:
            if row["between"] != "-":
                between.update(row["between"].split(","))
        kinds = defaultdict(int)
        for cell in between:
            if cell in release.cells:
                kinds[(stem(cell), release.cells[cell]["master"], "between")] += 1
        for cell, row in release.cells.items():
            if row["chain"] == "-" and row["driver"] in release.hold:
                kinds[(stem(cell), row["master"], "driven by hold")] += 1
        for (kind, master, where), value in sorted(kinds.items()):
            print(f"  {name}: {kind} {master} {where}: {value}")
    print()


def print_largest(release, count):
    name = os.path.basename(os.path.normpath(release.folder))
    chains = defaultdict(list)
    for info in release.info.values():
        chains[info["chain"]].append(info)
    print(f"{name}: the {count} largest chains")
    largest = sorted(chains.items(), key=lambda c: (-len(c[1]), c[0]))[:count]
    for chain, members in largest:
        info = release.info[chain]
        row = info["row"]
        endpoints = {r["endpoint"] for m in members for r in release.rows_of.get(m["cell"], [])}
        print(f"  {chain}: {len(members)} cells, {sum(m['area'] for m in members):.1f} um2, "
              f"{len(endpoints)} endpoints, {info['need']}, binding {info['binding']}")
        if row is None:
            continue
        print(f"    from {row['launch']} ({row['launch_branch']}, gate {row['launch_gate']})")
        print(f"    to {row['endpoint']} ({row['capture_branch']}, gate {row['capture_gate']}), "
              f"{row['check']}")
        for corner in CORNERS:
            rows = [r for r in release.rows_of[chain] if r["corner"] == corner
                    and r["endpoint"] == row["endpoint"] and r["mode"] in SIGNOFF_MODES]
            if not rows:
                continue
            worst = min(rows, key=lambda r: r["slack"])
            clock = "-" if worst["capture_arrival"] is None else f"{worst['capture_arrival']:.3f}"
            if worst["launch_arrival"] is not None:
                clock = f"{worst['launch_arrival']:.3f} > {clock}"
            print(f"    {corner} ({worst['mode']}): chain {worst['chain_delay']:.3f} ns, slack "
                  f"{worst['slack']:.3f}, without the chain {worst['slack_without_chain']:.3f}, "
                  f"clock {clock} ns")
    print()


def main():
    parser = argparse.ArgumentParser(
        description="hold cells of one or two layouts by clock branch, gating and mode")
    parser.add_argument("folders", nargs="+",
                        help="output folders of hold_origin.tcl, older release first")
    parser.add_argument("--pattern", default="hold*")
    parser.add_argument("--margin", type=float, default=0.1,
                        help="hold margin of the flow's repair (ns)")
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("--builds", nargs="+", default=[],
                        help="build folder of each release, in the order of the folders, to "
                        "tell the repair stage of each hold cell")
    parser.add_argument("--stages", nargs="+", default=["place", "cts", "grt"],
                        help="stages whose layouts the build folders hold, earliest first")
    args = parser.parse_args()
    if args.builds and len(args.builds) != len(args.folders):
        sys.exit("give one build folder for every output folder")
    releases = []
    for index, folder in enumerate(args.folders):
        stages = []
        if args.builds:
            for stage in args.stages:
                path = os.path.join(args.builds[index], stage, "caisson_chip.def")
                if not os.path.exists(path):
                    sys.exit(f"no layout {path}")
                stages.append((stage, path))
        releases.append(Release(folder, args.pattern, args.margin, stages))

    print_names(releases)
    print_table("capture branch", releases, lambda i: i["capture_branch"])
    for release in releases:
        print_matrix(release)
    print_table("launch > capture", releases, lambda i: i["relation"])
    print_table("need", releases, lambda i: i["need"])
    print_table("binding mode/corner", releases, lambda i: i["binding"])
    print_table("corners and modes that fail without the path's hold cells", releases,
                lambda i: i["short"])
    print_table("cells that sign-off does not need", releases,
                lambda i: f"{i['need']}, {i['flow']}" if i["flow"] != "-" else "needed")
    print_table("need, launch > capture", releases, lambda i: f"{i['need']}: {i['relation']}")
    print_table("endpoint pin", releases, lambda i: i["pin"])
    print_table("endpoint pin, launch > capture", releases,
                lambda i: f"{i['pin']}: {i['relation']}")
    print_table("binding, launch > capture", releases,
                lambda i: f"{i['binding']}: {i['relation']}")
    print_table("check", releases, lambda i: i["check"])
    if any(release.stage and set(release.stage.values()) != {"final"} for release in releases):
        print_table("repair stage", releases, lambda i: i["stage"])
        print_table("repair stage, launch > capture", releases,
                    lambda i: f"{i['stage']}: {i['relation']}")
    print_table("capture branch, launch > capture", releases,
                lambda i: f"{i['capture_branch']}: {i['relation']}")
    print_skew(releases)
    print_branch_arrivals(releases)
    for release in releases:
        print_largest(release, args.largest)


if __name__ == "__main__":
    main()
