#!/usr/bin/env python3
# ============================================================================
# interface_slack.py : worst slack on each pin group, from sign-off's timing
# ============================================================================
# Reads the slack rows of sign-off's timing item (timing/MODE/CORNER/sta.tsv
# under a sign-off output folder) and prints, for each pin group of the
# integration notes' board timing table, the worst late (setup, recovery,
# output setup) and early (hold, removal, output hold) slack over the modes
# and corners, with its corner and its pin. A row belongs to a group when its
# start or end point is one of the group's ports. The table in section 4 of
# doc/integration.rst was written from this script's output; the script
# reads only the rows that sign-off wrote, which are the worst ones of each
# check, so a group missing from its output had no row there.
#
#   python3 flow/interface_slack.py SIGNOFF_OUT
import glob
import os
import re
import sys

DATA = ("setup", "hold", "output setup", "output hold")
RESET = ("recovery", "removal")

GROUPS = [
    ("det", r"det_(pixel\[\d+\]|valid|line_start)$", ("func", "mbist"), None),
    ("ovl", r"ovl_(data\[\d+\]|valid|line_start)$", ("func", "mbist"), None),
    ("spi_in", r"spi_(mosi|cs_n)$", ("func", "mbist"), DATA),
    ("spi_clear", r"spi_cs_n$", ("func", "mbist"), RESET),
    ("spi_miso", r"spi_miso$", ("func", "mbist"), None),
    ("rst_n", r"rst_n$", ("func", "mbist"), None),
    ("status", r"(irq|bist_done|bist_fail)$", ("func", "mbist"), None),
    ("bist_en", r"bist_en$", ("func", "mbist"), None),
    ("scan_in", r"scan_in\[\d+\]$", ("capture", "shift"), None),
    ("scan_out", r"scan_out\[\d+\]$", ("capture", "shift"), None),
    ("other", r"(?!scan_)\w+(\[\d+\])?$", ("capture", "shift"), None),
]


def port(name):
    return "/" not in name


def main(out):
    files = sorted(glob.glob(os.path.join(out, "timing", "*", "*", "sta.tsv")))
    if not files:
        sys.exit("interface_slack: no timing/*/*/sta.tsv under %s" % out)
    worst = {}
    for path in files:
        corner = os.path.basename(os.path.dirname(path))
        mode = os.path.basename(os.path.dirname(os.path.dirname(path)))
        with open(path) as handle:
            for line in handle:
                field = line.rstrip("\n").split("\t")
                if field[0] != "slack":
                    continue
                if len(field) < 7:
                    sys.exit("interface_slack: short slack row in %s: %s" % (path, line))
                late, check, slack = field[1], field[2], float(field[4])
                end, start = field[5], field[6]
                pins = [p for p in (start, end) if port(p)]
                if not pins:
                    continue
                for name, pattern, modes, checks in GROUPS:
                    if mode not in modes or (checks and check not in checks):
                        continue
                    hit = [p for p in pins if re.match(pattern, p)]
                    if not hit:
                        continue
                    key = (name, late)
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, check, mode, corner, hit[0], end)
                    break
    for name, _, _, _ in GROUPS:
        for late in ("max", "min"):
            if (name, late) in worst:
                slack, check, mode, corner, pin, end = worst[(name, late)]
                print("%-9s %s %+8.3f ns %-13s %-8s %-16s %-18s %s"
                      % (name, late, slack, check, mode, corner, pin, end))
            else:
                print("%-9s %s none" % (name, late))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: interface_slack.py SIGNOFF_OUT")
    main(sys.argv[1])
