"""Write a level's design description for a revision with faster clocks.

The revision keeps every entry of the base's description and changes only
the period and target of the clocks named on the command line, so that the
bench, the power activity and the period checks run at the revision's clock.

    revision_design.py BASE.json OUT.json clk_core=0.94 clk_ctrl=1.88
"""

import json
import sys


def main(argv):
    if len(argv) < 4:
        raise SystemExit("usage: revision_design.py BASE.json OUT.json PORT=PERIOD_NS ...")
    base, out = argv[1], argv[2]
    periods = {}
    for item in argv[3:]:
        port, _, value = item.partition("=")
        if not port or not value:
            raise SystemExit(f"revision: '{item}' is not PORT=PERIOD_NS")
        periods[port] = float(value)
    with open(base) as handle:
        design = json.load(handle)
    seen = set()
    for clock in design["clocks"]:
        port = clock["port"]
        if port in periods:
            clock["period_ns"] = periods[port]
            clock["target_ns"] = periods[port]
            seen.add(port)
    missing = sorted(set(periods) - seen)
    if missing:
        raise SystemExit(f"revision: {base} has no clock {', '.join(missing)}")
    unchanged = [clock["port"] for clock in design["clocks"] if clock["port"] not in seen]
    if unchanged:
        raise SystemExit(f"revision: no period given for {', '.join(unchanged)}")
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"revision: wrote {out} with " + ", ".join(f"{p} {periods[p]} ns" for p in sorted(periods)))


if __name__ == "__main__":
    main(sys.argv)
