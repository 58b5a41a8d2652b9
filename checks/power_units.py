#!/usr/bin/env python3
import csv
import sys
from collections import defaultdict

# power by unit from the sign-off's power/instances.tsv, one column per run, as an RST table
UNIT_NAMES = {"u_dma": "DMA", "u_redundancy": "redundancy", "u_config_regs": "configuration registers",
              "u_spi_slave": "SPI slave", "u_timebase": "timebase", "u_mbist_ctrl": "MBIST controller",
              "u_completion_queue": "completion queue", "u_host_port": "host port"}


def unit_of(instance, cell):
    parts = instance.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        name = parts[1]
        for prefix, unit in (("u_rx_frame", "frame receivers (2)"), ("u_rx_fifo", "CDC FIFOs (2)"),
                             ("u_rmii_rx", "RMII receivers (2)"), ("u_counters", "stream counters (2)"),
                             ("u_classifier", "classifiers (2)"), ("u_stage", "memories and collars (8)"),
                             ("u_sched", "memories and collars (8)"), ("u_history", "memories and collars (8)"),
                             ("u_bufptr", "memories and collars (8)"), ("u_count_", "memories and collars (8)")):
            if name.startswith(prefix):
                return unit
        return UNIT_NAMES.get(name, "resets, clock muxes and TAP")
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if len(parts) > 1:
        return "core glue and synchronizers"
    return "clock tree, scan latches and repair buffers"


runs = []
for path in sys.argv[1:]:
    totals = defaultdict(float)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            totals[unit_of(row["instance"], row["cell"])] += float(row["total_w"]) * 1e3
    runs.append(totals)

units = sorted(set().union(*runs), key=lambda unit: -runs[0].get(unit, 0.0))
print(".. list-table::\n   :header-rows: 1\n")
print("   * - Unit")
for index in range(len(runs)):
    print("     - mW (%s)" % chr(ord("a") + index))
for unit in units:
    print("   * - %s" % unit)
    for totals in runs:
        print("     - %.2f" % totals.get(unit, 0.0))
print("   * - total")
for totals in runs:
    print("     - %.2f" % sum(totals.values()))
