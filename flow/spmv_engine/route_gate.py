#!/usr/bin/env python3
"""Refuse detailed routing unless the global-route figures meet the clock plan's targets."""
import sys

LIMITS = {
    "overflow": ("<=", 0.0),
    "trial": ("<=", 0.0),
    "setup_ps": (">=", -30.0),
    "port_skew_slow_ps": ("<=", 59.0),
    "port_skew_fast_ps": ("<=", 59.0),
    "slice_spread_slow_ps": ("<=", 15.0),
    "slice_spread_fast_ps": ("<=", 15.0),
}

path = sys.argv[1]
figures = {}
with open(path) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"route_gate: {path}:{number}: unreadable line {line.strip()!r}")
        figures[fields[0]] = float(fields[1])

failed = False
for name, (sense, limit) in LIMITS.items():
    if name not in figures:
        print(f"route_gate: {name} missing from {path}")
        failed = True
        continue
    value = figures[name]
    good = value >= limit if sense == ">=" else value <= limit
    print(f"route_gate: {name} {value:.1f}, needs {sense} {limit:.1f}: {'met' if good else 'MISSED'}")
    failed |= not good
if failed:
    sys.exit("route_gate: detailed routing refused")
print("route_gate: detailed routing may start")
