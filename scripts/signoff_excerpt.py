#!/usr/bin/env python3
"""Short excerpt of a whole sign-off run for runs/: the console lines and the items of note from its report."""
import argparse
import json
import re
import sys

NOTED = [
    ("slack", r"^(setup|hold)/(func|shift)/(SS|FF)$"),
    ("ir", r"^drop/"),
    ("power", r"^total$"),
    ("coverage", r"^(lines|branches)$"),
    ("mutants", r"^(all|control)$"),
    ("drc", r".*"),
    ("lvs", r".*"),
    ("frozen", r".*"),
    ("goals", r".*"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("console", help="the run's console output")
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("run", help="run name, as in runs/runs.rst")
    parser.add_argument("commit", help="commit the run was made from")
    arguments = parser.parse_args()

    with open(arguments.console) as handle:
        console = [line.rstrip("\n") for line in handle]
    with open(arguments.report) as handle:
        report = json.load(handle)

    verdicts = [line for line in console if line.startswith("SIGNOFF ")]
    if len(verdicts) != 1:
        sys.exit(f"excerpt: {arguments.console} holds {len(verdicts)} verdict lines, not one")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        sys.exit(f"excerpt: {arguments.report} has no checks")

    print(f"Excerpt of the whole sign-off run of {report['name']} (run {arguments.run}, commit {arguments.commit}),")
    print("written by scripts/signoff_excerpt.py from the command's console output and its report")
    print()
    for line in console:
        if line.startswith("        note:") or line.startswith("rc="):
            continue
        print(line)

    print()
    print("Items of note, from the run's report")
    for check, pattern in NOTED:
        if check not in checks:
            sys.exit(f"excerpt: the report has no {check} check")
        for item in checks[check].get("items", []):
            if re.match(pattern, item["name"]):
                print(f"{check} {item['name']}: {item['text']} [{item['status']}]")


if __name__ == "__main__":
    main()
