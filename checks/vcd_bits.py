#!/usr/bin/env python3
import sys

# The timer's VCD reader takes the identifier after a real value for a timestamp where the
# identifier starts with '#', and stops. Real variables (the SRAM models' access times) carry no
# switching activity, so they are left out before the dump is read.

VALUE_STARTS = set("01xzXZbB#$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: vcd_bits.py IN.vcd OUT.vcd")
    source, target = sys.argv[1], sys.argv[2]
    reals = 0
    dropped = 0
    in_body = False
    with open(source, encoding="latin-1") as vcd_in, open(target, "w", encoding="latin-1") as vcd_out:
        for number, line in enumerate(vcd_in, 1):
            if not in_body:
                words = line.split()
                if len(words) >= 2 and words[0] == "$var" and words[1] == "real":
                    reals += 1
                    continue
                if words[:1] == ["$enddefinitions"]:
                    in_body = True
                vcd_out.write(line)
                continue
            if line[:1] in "rR":
                dropped += 1
                continue
            if line.strip() and line[0] not in VALUE_STARTS:
                sys.exit(f"FAIL vcd: line {number} not understood: {line.strip()[:60]}")
            vcd_out.write(line)
    if not in_body:
        sys.exit(f"FAIL vcd: no $enddefinitions in {source}")
    print(f"vcd: {reals} real variables and {dropped} of their changes left out of {target}")


if __name__ == "__main__":
    main()
