#!/usr/bin/env python3
# ==============================================================================
# eco_choose.py : routed database that finishing reads, from the two ECO rounds
# ==============================================================================
"""Keep the second ECO round's result only where it is no worse.

eco_round.tcl times the first round's result (5_4_eco.odb) on its own
extraction and prints the worst setup at the slow corner and the worst hold
at the fast corner; eco_report.tcl prints the same two figures for the
second round's result (5_5_round.odb). A database is judged by the lower of
its two figures. The second round's result is kept when that figure is at
least the first round's, and the first round's otherwise; the kept database
and its SDC are copied to 5_route.odb and 5_route.sdc.

Each log must hold each figure exactly once, or the script stops with an
error and writes nothing.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

FIGURE = re.compile(r"^eco_timing\.tcl: (slow setup|fast hold) ([+-]\d+\.\d+) ns, ")


def figures(log):
    """Worst slow setup and fast hold slack (ns) that a log prints once each."""
    found = {"slow setup": [], "fast hold": []}
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise SystemExit("eco_choose.py: cannot read %s: %s" % (log, error))
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            found[match.group(1)].append(float(match.group(2)))
    for name, values in found.items():
        if len(values) != 1:
            raise SystemExit("eco_choose.py: %s gives %d '%s' figures, not one" % (log, len(values), name))
    return found["slow setup"][0], found["fast hold"][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", required=True, help="flow results folder")
    parser.add_argument("--start-log", required=True, help="eco_round.tcl's log (5_5_eco.log)")
    parser.add_argument("--round-log", required=True, help="eco_report.tcl's log (5_6_timing.log)")
    args = parser.parse_args()

    results = Path(args.results)
    start = figures(args.start_log)
    second = figures(args.round_log)
    if min(second) >= min(start):
        kept, stem = second, "5_5_round"
    else:
        kept, stem = start, "5_4_eco"
    for suffix in (".odb", ".sdc"):
        source = results / (stem + suffix)
        if not source.is_file():
            raise SystemExit("eco_choose.py: no %s" % source)
    for suffix in (".odb", ".sdc"):
        shutil.copyfile(results / (stem + suffix), results / ("5_route" + suffix))

    line = ("eco_choose.py: 5_route.odb is %s.odb, setup %+.3f ns slow, hold %+.3f ns fast "
            "(first round %+.3f / %+.3f, second round %+.3f / %+.3f)"
            % (stem, kept[0], kept[1], start[0], start[1], second[0], second[1]))
    (results / "5_route_choice.txt").write_text(line + "\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
