"""The top's power by group, from a sign-off run's power figures

Reads report.json and power/instances.tsv of a sign-off run of cfr_top and
prints the power of the clock network, the registers, the combinational
cells, the SRAMs and the tiles, and the top's own power (the block's power
less the tiles' and the SRAMs'). It computes no power of its own: the first
three groups are the run's figures, the SRAMs are the sum of the fakeram
instances in the run's instance table, and the tiles are the run's macro
power less the SRAMs. The groups must add up to the run's total within
0.01 mW, or the report fails.
"""
import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", default="build/signoff/cfr_top", help="folder of a sign-off run of cfr_top")
parser.add_argument("--label", default="", help="name of the database, for the table's title")
arguments = parser.parse_args()


def stop(text):
    print(f"power groups: FAIL {text}")
    sys.exit(1)


# the run's figures
try:
    with open(f"{arguments.run}/report.json") as handle:
        report = json.load(handle)
    figures = report["figures"]
except (OSError, ValueError, KeyError) as error:
    stop(f"cannot read the figures of {arguments.run}/report.json: {error}")
names = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
         "macro_power_mw", "pad_power_mw", "workload_ns")
for name in names:
    if not isinstance(figures.get(name), (int, float)):
        stop(f"{name} is missing from {arguments.run}/report.json")

# the SRAMs, from the instance table
sram_w = 0.0
srams = 0
path = f"{arguments.run}/power/instances.tsv"
try:
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            stop(f"{path} has no header with instance, cell and total_w")
        total_column = header.index("total_w")
        for number, row in enumerate(rows, 2):
            if len(row) != len(header):
                stop(f"cannot read line {number} of {path}")
            if row[1].startswith("fakeram"):
                try:
                    sram_w += float(row[total_column])
                except ValueError:
                    stop(f"cannot read the power on line {number} of {path}")
                srams += 1
except OSError as error:
    stop(f"cannot read {path}: {error}")
if srams != 7:
    stop(f"{path} lists {srams} SRAMs, not 7")

# the groups
sram_mw = sram_w * 1e3
tiles_mw = figures["macro_power_mw"] - sram_mw
if tiles_mw <= 0:
    stop(f"the macro power {figures['macro_power_mw']:.3f} mW is not above the SRAMs' {sram_mw:.3f} mW")
groups = [
    ("clock network", figures["clock_power_mw"]),
    ("registers", figures["sequential_power_mw"]),
    ("combinational", figures["combinational_power_mw"]),
    ("SRAMs (7)", sram_mw),
    ("tiles (16)", tiles_mw),
]
if figures["pad_power_mw"] != 0.0:
    groups.append(("pads", figures["pad_power_mw"]))
total = sum(value for _name, value in groups)
if abs(total - figures["power_mw"]) > 0.01:
    stop(f"the groups add up to {total:.3f} mW, not the run's {figures['power_mw']:.3f} mW")
own = figures["power_mw"] - tiles_mw - sram_mw

title = f" of {arguments.label}" if arguments.label else ""
print(f"power groups: cfr_top{title}, sign-off run {arguments.run} (verdict {report.get('verdict')}), "
      f"workload {figures['workload_ns']:.1f} ns")
print(f"{'group':<16} {'mW':>9}")
for name, value in groups:
    print(f"{name:<16} {value:9.3f}")
print(f"{'total':<16} {figures['power_mw']:9.3f}")
print(f"{'own (no macros)':<16} {own:9.3f}")
print("power groups: PASS")
