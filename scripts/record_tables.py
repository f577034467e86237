#!/usr/bin/env python3
# ============================================================================
# record_tables.py -- RST tables for a run record, from a build folder
# ============================================================================
# Usage: record_tables.py BUILD [SIGNOFF_LOG]
#
# Prints the stage times of BUILD/flow/times.txt and the sign-off groups'
# results, from BUILD/signoff/amvr/report.json when the sign-off run ended,
# or else from the lines of SIGNOFF_LOG (default
# BUILD/flow/signoff_base.log) of the groups that had ended. Every line of
# times.txt and every result line of the log must parse, or the script
# stops with an error; it judges nothing, and only copies what the flow
# and the sign-off command wrote.
import json
import os
import re
import sys


def fail(message):
    print(f"record_tables: {message}", file=sys.stderr)
    sys.exit(1)


def table(rows, heads):
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(heads)]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    out += [" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    out.append(rule)
    return "\n".join(out)


def stage_times(build):
    path = os.path.join(build, "flow", "times.txt")
    if not os.path.isfile(path):
        fail(f"no {path}")
    rows = []
    total = 0
    for number, line in enumerate(open(path), 1):
        m = re.fullmatch(r"(\w+): (\d+) s", line.strip())
        if not m:
            fail(f"{path}:{number}: unparsed line {line.strip()!r}")
        rows.append([m.group(1), f"{int(m.group(2)):,}"])
        total += int(m.group(2))
    if not rows:
        fail(f"{path} is empty")
    rows.append(["total", f"{total:,}"])
    return table(rows, ["Stage", "Time (s)"])


def groups_from_report(path):
    report = json.load(open(path))
    rows = []
    for name, check in report["checks"].items():
        items = check["items"]
        passed = sum(1 for item in items if item["status"] == "pass")
        rows.append([name, check["status"].upper(), f"{passed} of {len(items)}",
                     f"{check['seconds']:,.0f}"])
    head = f"Verdict: SIGNOFF {report['verdict'].upper()} (signoff {report['version']})"
    return head, table(rows, ["Group", "Result", "Items passed", "Time (s)"])


RESULT = re.compile(r"(PASS|FAIL|OPEN|N/A)\s+(\w+)\s+(.*)")


def groups_from_log(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    rows = []
    verdict = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("SIGNOFF "):
            verdict = line
            continue
        m = RESULT.fullmatch(line)
        if m:
            rows.append([m.group(2), m.group(1), m.group(3)])
    if not rows:
        fail(f"no result line in {path}")
    head = verdict or "Verdict: none (the sign-off run had not ended)"
    return head, table(rows, ["Group", "Result", "Detail"])


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: record_tables.py BUILD [SIGNOFF_LOG]")
    build = sys.argv[1]
    print(stage_times(build))
    print()
    report = os.path.join(build, "signoff", "amvr", "report.json")
    log = sys.argv[2] if len(sys.argv) == 3 else os.path.join(build, "flow", "signoff_base.log")
    if os.path.isfile(report) and len(sys.argv) == 2:
        head, body = groups_from_report(report)
    else:
        head, body = groups_from_log(log)
    print(head)
    print()
    print(body)


if __name__ == "__main__":
    main()
