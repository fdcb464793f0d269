#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py : worst paths of a sign-off timing report
# ==============================================================================

"""Prints the first N paths of an OpenSTA full report as one line each."""

import re
import sys


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if slack is None:
            raise SystemExit(f"no slack line in the path from {start}")
        halves = block.split("data arrival time")
        launch_lines = halves[0].splitlines()
        capture_lines = halves[1].splitlines() if len(halves) > 1 else []

        # The launch clock ends at the register's clock pin, the data
        # path runs from its output to the endpoint.
        launch = capture = None
        depth = 0
        in_data = False
        for line in launch_lines:
            time = re.search(r"(-?\d+\.\d+)\s+[v^]\s+(\S+)", line)
            if not time:
                continue
            pin = time.group(2)
            if pin.endswith("/CLK") or pin.endswith("/clk"):
                launch = float(time.group(1))
                in_data = True
            elif in_data and "(" in line:
                depth += 1
        edge = 0.0
        for line in capture_lines:
            clock = re.search(r"(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)", line)
            if clock and capture is None:
                edge = float(clock.group(1))
            time = re.search(r"(-?\d+\.\d+)\s+\^\s+(\S+)", line)
            if time and (time.group(2).endswith("/CLK") or time.group(2).endswith("/clk")):
                capture = float(time.group(1)) - edge
        paths.append((start, end, float(slack.group(1)), max(0, depth - 2), launch, capture))
    return paths


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: worst_paths.py REPORT [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    with open(sys.argv[1]) as report:
        paths = parse(report.read())
    if not paths:
        raise SystemExit(f"no path in {sys.argv[1]}")
    for start, end, slack, depth, launch, capture in paths[:count]:
        fmt = lambda value: "-" if value is None else f"{value * 1000:.1f}"
        print(f"{start} -> {end}  slack {slack * 1000:+.1f} ps  depth {depth}  "
              f"launch {fmt(launch)} ps  capture {fmt(capture)} ps")


main()
