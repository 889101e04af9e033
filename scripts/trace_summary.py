#!/usr/bin/env python3
# ==============================================================================
# trace_summary.py : first lost block and pipeline load from a cycle trace
# ==============================================================================

import argparse
import csv
import sys

COLUMNS = ["cycle", "time_ns", "queue0", "queue1", "queue2", "queue3", "complete", "last_waiting",
           "lost", "lost_channel", "slot_space", "slots_busy", "slots_pending", "m_ready", "m0", "m1",
           "m0_write", "read_return", "write_stage", "exponent_words", "blocked", "merge_reads_waiting",
           "merge_read_issue"]


def hex_bit(value, bit):
    return (int(value, 16) >> bit) & 1


def summary(path, window, queue_depth):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("trace_summary: %s holds no cycle" % path)
    missing = [name for name in COLUMNS if name not in rows[0]]
    if missing:
        sys.exit("trace_summary: %s lacks the columns %s" % (path, ", ".join(missing)))

    losses = [i for i, row in enumerate(rows) if row["lost"] != "0"]
    last_losses = [i for i in losses if hex_bit(rows[i]["last_waiting"], int(rows[i]["lost_channel"]))]
    print("%s: %d cycles, %d lost blocks, %d of them last blocks" % (path, len(rows), len(losses), len(last_losses)))
    if not losses:
        return

    first = losses[0]
    row = rows[first]
    channel = int(row["lost_channel"])
    lane = channel // 4
    full = 0
    while first - full > 0 and int(rows[first - full]["queue%d" % lane]) >= queue_depth:
        full += 1
    kind = "last" if hex_bit(row["last_waiting"], channel) else "non-last"
    print("first loss: cycle %s (%.3f us), channel %d on lane %d, %s block, lane queue full for %d cycles"
          % (row["cycle"], float(row["time_ns"]) / 1000.0, channel, lane, kind, full))
    print("  queues %s, merge slots busy %s of which %s hold last blocks"
          % ([int(row["queue%d" % q]) for q in range(4)], row["slots_busy"], row["slots_pending"]))

    before = rows[max(0, first - window):first]
    cycles = len(before)
    accepted = [int(r["m_ready"]) & int(r["m0"]) for r in before]
    entries = sum(a * (1 + int(r["m1"])) for a, r in zip(accepted, before))
    print("  %d cycles before: %.2f entries a cycle, write stage busy %d, exponent words waiting %d, "
          "no slot space %d, merge reads issued %d, merge read waiting %d"
          % (cycles, entries / cycles, sum(r["write_stage"] == "1" for r in before),
             sum(r["exponent_words"] == "1" for r in before), sum(r["slot_space"] == "0" for r in before),
             sum(int(r["merge_read_issue"]) for r in before),
             sum(int(r["merge_reads_waiting"]) > 0 for r in before)))

    end = rows[-1]
    print("at the end: queues %s, lanes blocked at the pick %s"
          % ([int(end["queue%d" % q]) for q in range(4)], end["blocked"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("traces", nargs="+")
    parser.add_argument("--window", type=int, default=50, help="cycles summed before the first loss")
    parser.add_argument("--queue-depth", type=int, default=8, help="entries of a lane's block queue")
    args = parser.parse_args()
    for path in args.traces:
        summary(path, args.window, args.queue_depth)


if __name__ == "__main__":
    main()
