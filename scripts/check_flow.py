#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# FIGURES FROM THE FLOW'S OWN REPORTS
# Each item: metrics file, key, label, the pending row that may hold a miss, and the bound. The rows
# are the project's own (keys without a colon), since sign-off judges its own figures apart.
ITEMS = [
    ("5_2_route.json", "detailedroute__route__drc_errors", "router violations", "flow_routing", lambda value: value == 0),
    ("5_2_route.json", "detailedroute__antenna__violating__nets", "antenna nets", "flow_antenna", lambda value: value == 0),
    ("6_report.json", "finish__timing__setup__ws", "setup slack (ps)", "flow_setup_slack", lambda value: value >= 0),
    ("6_report.json", "finish__timing__hold__ws", "hold slack (ps)", "flow_hold_slack", lambda value: value >= 0),
    ("6_report.json", "finish__flow__errors__count", "flow errors", None, lambda value: value == 0),
]


def pending_checks(path):
    listed = {}
    if not path.exists():
        return listed
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        if ":" not in fields[0]:
            listed[fields[0]] = fields[1] if len(fields) > 1 else ""
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="the flow's log folder with the stage metrics")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    logs = pathlib.Path(arguments.logs)
    listed = pending_checks(pathlib.Path(arguments.pending))
    failures = 0
    for file_name, key, label, check, holds in ITEMS:
        path = logs / file_name
        try:
            value = json.loads(path.read_text())[key]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {label}: cannot read {key} from {path}: {error}")
            failures += 1
            continue
        if holds(value):
            print(f"PASS {label}: {value}")
        elif check in listed:
            print(f"OPEN {label}: {value}, listed under {check} ({listed[check]})")
        else:
            print(f"FAIL {label}: {value}")
            failures += 1
    print("FLOW CHECK FAIL" if failures else "FLOW CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
