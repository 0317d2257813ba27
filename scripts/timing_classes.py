#!/usr/bin/env python3
"""Setup endpoints of a sign-off timing table, by closure class."""
import argparse
import sys

CLASSES = ("chain_start", "chain_end", "tap", "trig_out", "ring_port", "level_advance", "shelf")


def timing_class(start, end):
    if end.startswith("scan_out"):
        return "chain_end"
    if start.startswith("scan_in"):
        return "chain_start"
    if start.startswith("tap_"):
        return "tap"
    if end == "trig_out":
        return "trig_out"
    if start.startswith("ring_") or end.startswith("ring_"):
        return "ring_port"
    if start.startswith("sequencer.") and end.startswith("sequencer."):
        return "level_advance"
    return "shelf"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="sta.tsv of a mode and corner")
    arguments = parser.parse_args()

    for table in arguments.tables:
        failing = dict.fromkeys(CLASSES, 0)
        worst = {}
        rows = 0
        for line in open(table):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) < 7:
                sys.exit("%s: unreadable slack row: %s" % (table, line.strip()))
            slack_ps = 1000.0 * float(fields[4])
            end = fields[5].rsplit("/", 1)[0] if "/" in fields[5] else fields[5]
            start = fields[6].rsplit("/", 1)[0] if "/" in fields[6] else fields[6]
            name = timing_class(start, end)
            rows += 1
            if slack_ps < 0:
                failing[name] += 1
            if name not in worst or slack_ps < worst[name]:
                worst[name] = slack_ps
        if rows == 0:
            sys.exit("%s: no setup slack rows" % table)
        print("%s: %d setup endpoints" % (table, rows))
        print("%-16s %10s %12s" % ("class", "failing", "worst ps"))
        for name in CLASSES:
            print("%-16s %10d %12s" % (name, failing[name], "%.1f" % worst[name] if name in worst else "-"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
