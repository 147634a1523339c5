#!/usr/bin/env python3
"""Compare points that the equivalence checker left, from its report, one a line: a register and the role of
its pin (data, clear or clock), or a macro or port pin as the checker names it."""

import json
import sys

ROLES = {"data": "data", "clear": "clear", "clear or preset": "clear", "clock": "clock"}

report = json.load(open(sys.argv[1]))
if report.get("verdict") == "EQUIVALENT":
    sys.exit(0)
reasons = report.get("reasons") or []
if [reason.get("code") for reason in reasons] != ["points-left"]:
    sys.exit(f"{sys.argv[1]}: verdict {report.get('verdict')}: {report.get('why')}")
objects = reasons[0]["objects"]
if len(objects) != reasons[0]["objects_count"]:
    sys.exit(f"{sys.argv[1]}: {reasons[0]['objects_count']} points, {len(objects)} listed")
for text in objects:
    state, _, point = text.partition(" ")
    if state not in ("differs", "undecided"):
        sys.exit(f"{sys.argv[1]}: can't read the point '{text}'")
    name, _, kind = point.rpartition(":")
    if kind in ROLES:
        print(f"{name} {ROLES[kind]}")
    else:
        print(point)
