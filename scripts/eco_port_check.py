#!/usr/bin/env python3
"""The ECO stage must read the input-port paths at SS as sign-off does.

Compares the worst setup slack at SS, in mode func, over the endpoints whose worst path starts at an input
port, as read by
  - the ECO stage's last report (the line 'eco: worst input-port setup path at SS after the stage' of its log),
  - the ECO stage's session set-up on the finished block (flow/eco_port_reading.tcl, its log given here),
with sign-off's per-endpoint slacks of the same block (timing/func/SS/sta.tsv in sign-off's output folder). Each
reading must agree with sign-off's within the stage's setup margin (DPE_ECO_SETUP_MARGIN, 5 ps by default):
a path that the stage reads at the margin or above is left alone, so a larger difference can leave a miss at
sign-off. A missing file, line or row fails the check.
"""
import argparse
import os
import re
import sys
from pathlib import Path

LINE = re.compile(r"^eco: worst input-port setup path at SS (after the stage|on \S+): (-?[0-9.]+) ps, (\S+) to (\S+)$")


def eco_reading(log, which):
    found = [m for m in (LINE.match(line) for line in Path(log).read_text(errors="replace").splitlines()) if m]
    found = [m for m in found if (m.group(1) == "after the stage") == (which == "stage")]
    if not found:
        raise SystemExit(f"eco_port_check: FAIL: no '{which}' reading of the worst input-port path in {log}")
    m = found[-1]
    return float(m.group(2)), m.group(3), m.group(4)


def signoff_reading(folder):
    facts = Path(folder) / "timing" / "func" / "SS" / "sta.tsv"
    if not facts.is_file():
        raise SystemExit(f"eco_port_check: FAIL: sign-off's facts {facts} are missing")
    ports, rows, ended = set(), [], False
    for line in facts.read_text().splitlines():
        kind, *fields = line.split("\t")
        if kind == "port":
            ports.add(fields[0])
        elif kind == "slack":
            rows.append(fields)
        elif kind == "end":
            ended = True
    if not ended:
        raise SystemExit(f"eco_port_check: FAIL: {facts} is cut off")
    if not ports:
        raise SystemExit(f"eco_port_check: FAIL: {facts} lists no port")
    worst = None
    for fields in rows:
        if len(fields) != 6:
            raise SystemExit(f"eco_port_check: FAIL: unparsed slack row in {facts}: {fields}")
        side, role, at_port, value, end, start = fields
        # sign-off's setup item: side max, endpoint not a port, no recovery, removal or gating check
        if side != "max" or at_port == "1" or role in ("recovery", "removal", "clock gating setup"):
            continue
        if start not in ports:
            continue
        slack = float(value) * 1000.0
        if worst is None or slack < worst[0]:
            worst = (slack, start, end)
    if worst is None:
        raise SystemExit(f"eco_port_check: FAIL: no setup endpoint of {facts} has its worst path from an input port")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage-log", help="the ECO stage's standard output (5_4_eco_swap.out)")
    parser.add_argument("--reading-log", help="the log of flow/eco_port_reading.tcl on the finished block")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of a run on the same block")
    parser.add_argument("--margin", type=float, default=float(os.environ.get("DPE_ECO_SETUP_MARGIN", 5)))
    args = parser.parse_args()
    if not args.stage_log and not args.reading_log:
        raise SystemExit("eco_port_check: FAIL: give --stage-log, --reading-log or both")
    signoff = signoff_reading(args.signoff)
    print(f"eco_port_check: sign-off: {signoff[0]:.1f} ps, {signoff[1]} to {signoff[2]}")
    failed = False
    for which, log in (("stage", args.stage_log), ("reading", args.reading_log)):
        if not log:
            continue
        slack, start, end = eco_reading(log, which)
        apart = slack - signoff[0]
        verdict = "agrees" if abs(apart) <= args.margin else "DISAGREES"
        failed |= verdict != "agrees"
        print(f"eco_port_check: ECO {which}: {slack:.1f} ps, {start} to {end}; {apart:+.1f} ps from sign-off, "
              f"{verdict} within {args.margin:g} ps")
    print("eco_port_check: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
