#!/usr/bin/env python3
import csv
import struct
import sys
import zlib

SUPPLY = 1.08
BIN_UM = 10.0
PAD_RING = ("u_pad_", "IO_FILL_", "IO_CORNER_")


def fail(message):
    print("FAIL ir map: " + message)
    sys.exit(1)


def colour(share):
    # blue through green and yellow to red
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--with-pad-ring"]
    with_pad_ring = len(arguments) < len(sys.argv) - 1
    if len(arguments) != 4 or arguments[1] not in ("VDD", "VSS"):
        fail("usage: ir_map.py [--with-pad-ring] VOLTAGE_CSV VDD|VSS DIE_UM PNG")
    path, rail, die, png = arguments[0], arguments[1], float(arguments[2]), arguments[3]
    size = int(die / BIN_UM)
    worst = {}
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header[-3:] != ["X location", "Y location", "Voltage"]:
                fail("%s header not understood: %s" % (path, header))
            for row in reader:
                # the pad ring draws no current in the analysis, so its nodes stay off the map
                if row[0].startswith(PAD_RING) and not with_pad_ring:
                    continue
                x, y, voltage = (float(value) for value in row[-3:])
                drop = SUPPLY - voltage if rail == "VDD" else voltage
                key = (int(x / BIN_UM), int(y / BIN_UM))
                worst[key] = max(worst.get(key, 0.0), drop)
    except (OSError, ValueError, StopIteration) as error:
        fail("cannot read %s (%s)" % (path, error))
    if not worst:
        fail("no nodes in %s" % path)

    top = max(worst.values())
    scale = 3
    rows = []
    for row in range(size - 1, -1, -1):
        line = []
        for column in range(size):
            drop = worst.get((column, row))
            rgb = (235, 235, 235) if drop is None else colour(drop / top if top > 0 else 0.0)
            line.extend(rgb * scale)
        rows.extend([line] * scale)
    write_png(png, size * scale, size * scale, rows)
    print("ir map %s: worst %.1f mV at %s, shown in red, %s" % (rail, 1000 * top,
          "every node" if with_pad_ring else "cells and macros", png))


if __name__ == "__main__":
    main()
