"""Hand-off timing against the sign-off run"""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--work", required=True, help="folder of the hand-off sessions' figures")
parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
arguments = parser.parse_args()
failures = 0


def verdict(ok, text):
    global failures
    if not ok:
        failures += 1
    print(f"handoff signoff: {'PASS' if ok else 'FAIL'} {text}")


def stop(text):
    print(f"handoff signoff: FAIL {text}")
    sys.exit(1)


# read the sign-off figures
try:
    with open(arguments.report) as handle:
        report = json.load(handle)
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
except (OSError, ValueError, KeyError) as error:
    stop(f"cannot read the slack figures of {arguments.report}: {error}")
print(f"handoff signoff: {arguments.level} against {arguments.report} (verdict {report.get('verdict')})")

# compare each session of the hand-off views
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        path = f"{arguments.work}/handoff_{arguments.level}_{mode}_{corner}.tsv"
        worst = {}
        outputs = {"max": [], "min": []}
        try:
            with open(path) as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 4 or fields[0] not in ("worst", "input", "output"):
                        stop(f"cannot read line {number} of {path}: {line.strip()}")
                    kind, side, _name, slack = fields
                    if kind == "worst":
                        worst[side] = float(slack)
                    elif kind == "output":
                        outputs[side].append(float(slack))
        except OSError as error:
            stop(f"no figures of the hand-off session {mode} {corner}: {error}")
        for side, check in (("max", "setup"), ("min", "hold")):
            figure = f"{check}_slack_{mode}_{corner}_ns"
            if figure not in figures or side not in worst:
                stop(f"{figure} is missing from the sign-off run or the hand-off session")
            signed = figures[figure] * 1000.0
            gap = abs(worst[side] - signed)
            verdict(gap <= arguments.tolerance,
                    f"{mode} {corner} worst {check}: hand-off {worst[side]:.3f} ps, sign-off {signed:.3f} ps")
            name = f"output_{check}/{mode}/{corner}"
            if name not in items:
                stop(f"{name} is missing from the sign-off run")
            found = re.match(r"\s*(-?[0-9.eE+-]+) ns", items[name])
            if not found or not outputs[side]:
                stop(f"cannot compare {name}: '{items[name]}'")
            signed = float(found.group(1)) * 1000.0
            own = min(outputs[side])
            # the sign-off text gives five significant digits
            allowed = max(arguments.tolerance, abs(signed) * 5e-5)
            verdict(abs(own - signed) <= allowed,
                    f"{mode} {corner} output {check}: hand-off {own:.3f} ps, sign-off {signed:.3f} ps")

if failures:
    print(f"handoff signoff: FAIL ({failures} figures differ)")
    sys.exit(1)
print("handoff signoff: PASS")
