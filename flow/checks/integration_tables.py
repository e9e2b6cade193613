#!/usr/bin/env python3
# Integration tables from the flat timing

import argparse
import re
import sys

SCRIPT = "flow/checks/integration_tables.py"
NUMBER = r"-?\d+\.\d"

# Lines of the flat check that carry a verdict or a figure that the tables
# use. Every line that starts like one of them must match it in full.
VERDICT = re.compile(r"^flat: (?P<verdict>PASS|FAIL) (?P<item>[^:()]+(?: \(estimate\))?): "
                     r"(?P<figure>.*) \((?P<limit>[^()]*)\)$")
FINAL = re.compile(r"^flat: (?P<verdict>PASS|FAIL) \((?P<text>[^()]*)\)$")
SESSION = re.compile(r"^flat: mode (?P<mode>\w+), corner (?P<corner>\w+), one corner in this session$")
SPEF = re.compile(r"^flat: (?P<level>tile|top) SPEF: (?P<path>\S+)$")
TILES = re.compile(r"^flat: tiles: (?P<names>\S+(?:, \S+)*)$")
HOST = re.compile(rf"^flat: insertion host registers: (?P<low>{NUMBER}) to (?P<high>{NUMBER}) ps, "
                  r"(?P<clocked>\d+) of (?P<total>\d+) registers on the rising axil_clk edge$")
STARTS = [
    ("flat: PASS ", None),
    ("flat: FAIL ", None),
    ("flat: mode ", SESSION),
    ("flat: tile SPEF:", SPEF),
    ("flat: top SPEF:", SPEF),
    ("flat: tiles:", TILES),
    ("flat: insertion host registers:", HOST),
]

# figures of the judged items
TILE_INSERTION = re.compile(rf"^(?P<low>{NUMBER}) to (?P<high>{NUMBER}) ps, (?P<clocked>\d+) of (?P<total>\d+) "
                            r"registers on the rising clk edge(?:, (?P<missing>\d+) without it)?"
                            rf"(?:, {NUMBER} ps at the tile's root buffers)?$")
TILE_SKEW = re.compile(rf"^(?P<skew>{NUMBER}) ps over (?P<count>\d+) registers$")
TOP_INSERTION = re.compile(rf"^(?P<low>{NUMBER}) to (?P<high>{NUMBER}) ps, (?P<clocked>\d+) on the rising clk edge, "
                           r"(?P<missing>\d+) without it, (?P<unclocked>\d+) unclocked$")
SRAM_INSERTION = re.compile(rf"^(?P<low>{NUMBER}) to (?P<high>{NUMBER}) ps, (?P<clocked>\d+) of (?P<total>\d+) "
                            r"clock pins on the rising clk edge$")
BLOCK_SKEW = re.compile(rf"^(?P<skew>{NUMBER}) ps \((?P<low>{NUMBER}) to (?P<high>{NUMBER}) ps, tiles and top\), "
                        r"(?P<missing>\d+) registers without the rising edge$")
READ_PORT = re.compile(rf"^(?P<slack>{NUMBER}) ps, (?P<registers>\d+) registers$")
TILE_COUNT = re.compile(r"^(?P<count>\d+) of master cfr_tile$")


class ReportError(Exception):
    pass


def tile_index(name):
    found = re.findall(r"\[(\d+)\\?\]", name)
    if len(found) != 1:
        raise ReportError(f"cannot read a tile index from {name}")
    return int(found[0])


def match(pattern, text, where):
    found = pattern.match(text)
    if not found:
        raise ReportError(f"{where}: cannot read '{text}'")
    return found


# Read one session's log into its figures
def read_session(path, corner):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    print(f"integration tables: reading {path}")

    items = {}
    session = None
    spef = {}
    tiles = None
    host = None
    final = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        kind = next((pattern for start, pattern in STARTS if line.startswith(start)), False)
        if kind is False:
            continue
        if final is not None:
            raise ReportError(f"{where}: line after the verdict: '{line}'")
        if kind is None:
            found = VERDICT.match(line) or FINAL.match(line)
            if not found:
                raise ReportError(f"{where}: cannot read '{line}'")
            if "item" not in found.groupdict():
                final = found
                continue
            item = found["item"]
            if item in items:
                raise ReportError(f"{where}: {item} is reported twice")
            items[item] = (found["verdict"], found["figure"], where)
        elif kind is SESSION:
            session = match(SESSION, line, where)
        elif kind is SPEF:
            found = match(SPEF, line, where)
            spef[found["level"]] = found["path"]
        elif kind is TILES:
            tiles = match(TILES, line, where)["names"].split(", ")
        elif kind is HOST:
            host = match(HOST, line, where)

    # the session as a whole
    if final is None:
        raise ReportError(f"{path}: no verdict line, the session did not finish")
    if final["text"] == "stopped":
        raise ReportError(f"{path}: the session stopped before its results")
    if session is None:
        raise ReportError(f"{path}: no session line")
    if (session["mode"], session["corner"]) != ("func", corner):
        raise ReportError(f"{path}: mode {session['mode']} at {session['corner']}, not func at {corner}")
    for level in ("tile", "top"):
        if level not in spef:
            raise ReportError(f"{path}: no {level} SPEF, so the figures are not on extracted wires")
    if "parasitics" not in items or items["parasitics"][0] != "PASS":
        raise ReportError(f"{path}: not every driver carries extracted parasitics")
    if tiles is None:
        raise ReportError(f"{path}: no list of tiles")
    if host is None:
        raise ReportError(f"{path}: no insertion of the host registers")

    def figure(item, pattern):
        if item not in items:
            raise ReportError(f"{path}: no item '{item}'")
        verdict, text, where = items[item]
        return match(pattern, text, where)

    count = int(figure("tile instances", TILE_COUNT)["count"])
    if count != len(tiles):
        raise ReportError(f"{path}: {count} tile instances, but {len(tiles)} tiles listed")

    # insertion and skew of each tile
    result = {"tiles": {}, "corner": corner}
    for name in tiles:
        insertion = figure(f"insertion {name}", TILE_INSERTION)
        if insertion["clocked"] != insertion["total"] or insertion["missing"]:
            raise ReportError(f"{path}: not every register of {name} has a rising clk edge")
        skew = figure(f"skew {name}", TILE_SKEW)
        ports = [figure(f"read port {port} {name}", READ_PORT)["slack"] for port in range(4)]
        index = tile_index(name)
        if index in result["tiles"]:
            raise ReportError(f"{path}: two tiles with index {index}")
        result["tiles"][index] = {"name": name, "low": insertion["low"], "high": insertion["high"],
                                  "skew": skew["skew"], "ports": ports}

    # spine, SRAMs, host and block
    top = figure("insertion top registers", TOP_INSERTION)
    if int(top["missing"]) or int(top["unclocked"]):
        raise ReportError(f"{path}: not every register of the top has a rising clk edge")
    sram = figure("insertion SRAMs (estimate)", SRAM_INSERTION)
    if sram["clocked"] != sram["total"]:
        raise ReportError(f"{path}: not every SRAM clock pin has a rising clk edge")
    if host["clocked"] != host["total"] or int(host["total"]) == 0:
        raise ReportError(f"{path}: not every host register has a rising axil_clk edge")
    block = figure("skew block", BLOCK_SKEW)
    if int(block["missing"]):
        raise ReportError(f"{path}: registers without a rising clk edge in the block skew")
    result["spine"] = (top["low"], top["high"])
    result["srams"] = (sram["low"], sram["high"])
    result["host"] = (host["low"], host["high"])
    result["block"] = block["skew"]
    result["tile_skew"] = max((tile["skew"] for tile in result["tiles"].values()), key=float)
    print(f"integration tables: {len(tiles)} tiles at {corner}")
    return result


# Read the open items of the sign-off, one row each
PENDING = re.compile(r"^(?P<key>\S+)\s+(?P<text>\S.*)$")


def read_pending(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        found = match(PENDING, line, f"{path}:{number}")
        rows.append((found["key"], found["text"].strip()))
    print(f"integration tables: {len(rows)} open items in {path}")
    return rows


# Keep reStructuredText from reading markup into plain text
def plain(text):
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", text)


# Write the include as a list of lines
def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def signed(value):
    return value if value.startswith("-") else f"+{value}"


def write_include(path, run, slow, fast, tile_count, pending):
    def figure(session, pick):
        return "not yet measured" if session is None else pick(session)

    def spread(pick):
        return [figure(slow, lambda session: pick(session)[0]), figure(slow, lambda session: pick(session)[1]),
                figure(fast, lambda session: pick(session)[0]), figure(fast, lambda session: pick(session)[1])]

    if slow is None:
        source = "Not yet measured, because no flat timing log was given."
    else:
        source = f"From the flat timing of {run} on extracted wires (``make flat-timing``, func mode)."
    lines = [f".. Generated by {SCRIPT} (make integration-tables). Edit the script, not this file.", ""]

    # read ports at SS
    rows = []
    for index in range(tile_count):
        rows.append([f"T{index}"] + [figure(slow, lambda session: signed(session["tiles"][index]["ports"][port]))
                                      for port in range(4)])
    lines += [".. begin read ports", "", source, ""]
    lines += table("Worst setup slack of the register file's read ports at SS (ps)",
                   ["Tile", "Port 0", "Port 1", "Port 2", "Port 3"], rows)
    lines += [".. end read ports", ""]

    # insertion and skew at SS and FF
    rows = []
    for index in range(tile_count):
        rows.append([f"T{index}"] + spread(lambda session: (session["tiles"][index]["low"],
                                                            session["tiles"][index]["high"])))
    rows.append(["spine registers"] + spread(lambda session: session["spine"]))
    rows.append(["SRAM clock pins (estimate)"] + spread(lambda session: session["srams"]))
    rows.append(["host registers, from ``axil_clk``"] + spread(lambda session: session["host"]))
    lines += [".. begin insertion", "", source, ""]
    lines += table("Clock insertion delay from the clock ports (ps)",
                   ["Registers", "SS earliest", "SS latest", "FF earliest", "FF latest"], rows)
    rows = [["largest within a tile"] + [figure(session, lambda found: found["tile_skew"]) for session in (slow, fast)],
            ["across the block, tiles and spine"] + [figure(session, lambda found: found["block"])
                                                     for session in (slow, fast)]]
    lines += table("Skew of clk (ps)", ["Skew", "SS", "FF"], rows)
    lines += [".. end insertion", ""]

    # open items
    lines += [".. begin open items", ""]
    if pending:
        lines += table("Open items", ["Item", "State"], [[f"``{key}``", plain(text)] for key, text in pending])
    else:
        lines += ["No item is open.", ""]
    lines += [".. end open items", ""]

    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    print(f"integration tables: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the per-tile tables of the integration notes.")
    parser.add_argument("--run", help="name of the run that made the flat timing logs")
    parser.add_argument("--ss", help="flat timing log, func mode at SS")
    parser.add_argument("--ff", help="flat timing log, func mode at FF")
    parser.add_argument("--unmeasured", action="store_true", help="write the figures as not yet measured")
    parser.add_argument("--pending", required=True, help="the open items of the sign-off")
    parser.add_argument("--out", required=True, help="the .rst include to write")
    arguments = parser.parse_args()

    try:
        pending = read_pending(arguments.pending)
        if arguments.unmeasured:
            write_include(arguments.out, None, None, None, 16, pending)
            return 0
        if not (arguments.run and arguments.ss and arguments.ff):
            raise ReportError("--run, --ss and --ff are needed unless --unmeasured is given")
        slow = read_session(arguments.ss, "SS")
        fast = read_session(arguments.ff, "FF")
        if sorted(slow["tiles"]) != sorted(fast["tiles"]):
            raise ReportError("the SS and FF sessions list different tiles")
        if sorted(slow["tiles"]) != list(range(len(slow["tiles"]))):
            raise ReportError(f"tile indices are not 0 to {len(slow['tiles']) - 1}")
        write_include(arguments.out, arguments.run, slow, fast, len(slow["tiles"]), pending)
    except ReportError as error:
        print(f"integration tables: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
