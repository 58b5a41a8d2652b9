import re
import sys

# 790 core cycles a minimum frame at 8.511 ns, the bench's bound, as time
FRAME_BOUND_NS = 790 * 8.511
LATENCY_BOUND_CYCLES = 11


# the simulators' own lines: Verilator's statistics, and the gate-level simulator's notes and warnings
OWN_LINES = re.compile(r"^- |^poppy: |: warning: ")


def lines_of(path):
    with open(path) as log:
        return [line.rstrip("\n") for line in log if not OWN_LINES.search(line)]


def judge_workload(lines, period):
    """The workload's only miss may be its frame spacing in cycles, if it stays within the bound in time."""
    misses = [line for line in lines if line.startswith("MISS")]
    spacing = [re.search(r"frame_cycles ([0-9.]+) above the goal of 790", line) for line in misses]
    latency = [re.match(r"FIGURE accept_latency_cycles (\d+)$", line) for line in lines]
    latency = [int(match.group(1)) for match in latency if match]
    errors = [line for line in lines if ("%Error" in line or line.startswith("ERROR:"))
              and "1 misses in run workload" not in line and not line.endswith("Verilog $stop")]
    if len(misses) != 1 or not spacing[0]:
        return False, f"{len(misses)} misses: " + "; ".join(misses[:3])
    cycles = float(spacing[0].group(1))
    if errors:
        return False, "errors besides the miss: " + "; ".join(errors[:3])
    if not latency or latency[0] > LATENCY_BOUND_CYCLES:
        return False, f"accept latency {latency} cycles, at most {LATENCY_BOUND_CYCLES}"
    frame_ns = cycles * period
    passed = frame_ns <= FRAME_BOUND_NS
    return passed, (f"frame_cycles {cycles:.1f}, {frame_ns:.1f} ns a frame against {FRAME_BOUND_NS:.1f} ns, "
                    f"accept latency {latency[0]} cycles")


def main():
    period = float(sys.argv[1])
    failed = 0
    for path in sys.argv[2:]:
        run = re.sub(r"\.log$", "", path.split("/")[-1])
        lines = lines_of(path)
        if not lines:
            passed, text = False, "empty log"
        elif run == "workload" and lines[-1] != "BENCH PASS":
            passed, text = judge_workload(lines, period)
        else:
            passed = lines[-1] == "BENCH PASS" and not any(line.startswith("MISS") for line in lines)
            text = lines[-1]
        failed += not passed
        print(f"{'pass' if passed else 'FAIL'} {run}: {text}")
    runs = len(sys.argv) - 2
    verdict = "PASS" if failed == 0 and runs > 0 else "FAIL"
    print(f"{verdict} bench at {period:.3f} ns: {runs - failed} of {runs} runs")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
