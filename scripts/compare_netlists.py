#!/usr/bin/env python3
"""Compare two gate netlists of the block instance by instance.

Usage: compare_netlists.py BEFORE.v AFTER.v

Both files are flat netlists as OpenROAD's write_verilog writes them. The
check passes when AFTER differs from BEFORE only by
- threshold-flavor swaps: the same cell with another _ASAP7_75t_ suffix,
  whose function, pins and footprint are those of the original,
- resizes: another cell of the kit, in any flavor, with the same pins,
  directions and output functions and, for a flop or latch, the same
  clock, next-state, clear and preset expressions, as the kit's Liberty
  gives them (NAND2xp5 to NAND2x2, CKINVDCx8 to INVx11), and
- buffers (BUF* cells) that only AFTER has, each inserted on a net so that
  every pin that moved to the new net is driven, through a chain of such
  buffers, by the net that it was on in BEFORE.
Anything else (an instance only in BEFORE, another new cell, a change of
cell function, a pin that moved to another signal) fails it. It prints each
class with its count and exits 1 on a failure, 2 on an input it can't read.
The Liberty of the slow corner is read from $FLOW_HOME/platforms/asap7/lib;
without it the check cannot run and exits 2.
"""

import glob
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLAVOR = re.compile(r"_ASAP7_75t_[A-Z]+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
GROUP = re.compile(r"^\s*(cell|pin|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
FF_KEYS = {"clocked_on", "next_state", "enable", "data_in", "clear", "preset",
           "clear_preset_var1", "clear_preset_var2"}


def liberty_signatures():
    """Signature of each cell of the kit's slow-corner Liberty, by name
    without its flavor suffix: its pins with direction and output function,
    and the attributes of its ff or latch group."""
    home = os.environ.get("FLOW_HOME", "")
    directory = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavor in ("LVT", "RVT", "SLVT"):
            files += glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
    if not home or len(files) != 15:
        print(f"compare_netlists: found {len(files)} of the 15 slow-corner Liberty files under "
              f"'{directory}' (FLOW_HOME), so cell functions cannot be compared")
        sys.exit(2)
    signatures = {}
    for path in sorted(files):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            pin = None
            sequential = False
            items = []
            for line in handle:
                match = GROUP.match(line)
                if match and depth == 1 and match.group(1) == "cell":
                    cell = FLAVOR.sub("", match.group(2).strip())
                    items = []
                elif match and depth == 2 and cell and match.group(1) == "pin":
                    pin = match.group(2).strip()
                    items.append(("pin", pin))
                elif match and depth == 2 and cell and match.group(1) in ("ff", "latch"):
                    pin = None
                    sequential = True
                    items.append((match.group(1), match.group(2).replace(" ", "")))
                elif depth == 3 and cell:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).replace(" ", "")
                        if pin and key in ("direction", "function"):
                            items.append((pin, key, value))
                        elif not pin and sequential and key in FF_KEYS:
                            items.append((key, value))
                depth += line.count("{") - line.count("}")
                if depth == 2 and not match:
                    pin = None
                    sequential = False
                if depth == 1 and cell:
                    signatures[cell] = tuple(sorted(items))
                    cell = None
    if not signatures:
        print(f"compare_netlists: no cell read from the Liberty under {directory}")
        sys.exit(2)
    return signatures


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"compare_netlists: cannot read {path}: {error}")
        sys.exit(2)
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (master, pins)
    if not instances:
        print(f"compare_netlists: no instance read in {path}")
        sys.exit(2)
    return instances


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    before = read(sys.argv[1])
    after = read(sys.argv[2])
    signatures = liberty_signatures()
    failures = []

    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    for name in removed:
        failures.append(f"only in {sys.argv[1]}: {name}")
    buffers = {}
    for name in added:
        master, pins = after[name]
        if not master.startswith("BUF") or set(pins) != {"A", "Y"}:
            failures.append(f"new cell that is not a buffer: {name} ({master})")
        else:
            buffers[pins["Y"]] = pins["A"]

    swaps = 0
    resizes = 0
    moved = 0
    for name in sorted(set(before) & set(after)):
        master_before, pins_before = before[name]
        master_after, pins_after = after[name]
        if master_before != master_after:
            cell_before = FLAVOR.sub("", master_before)
            cell_after = FLAVOR.sub("", master_after)
            if cell_before == cell_after:
                swaps += 1
            elif cell_before in signatures and signatures[cell_before] == signatures.get(cell_after):
                resizes += 1
            else:
                failures.append(f"{name}: {master_before} became {master_after}, another function")
                continue
        if set(pins_before) != set(pins_after):
            failures.append(f"{name}: pins {sorted(pins_before)} became {sorted(pins_after)}")
            continue
        for pin, net in pins_after.items():
            old = pins_before[pin]
            if net == old:
                continue
            if pin in OUTPUT_PINS:
                failures.append(f"{name}/{pin}: drives {net} where it drove {old}")
                continue
            source = net
            for _ in range(len(buffers) + 1):
                if source not in buffers:
                    break
                source = buffers[source]
            if source != old:
                failures.append(f"{name}/{pin}: on {net}, which no chain of new buffers joins to {old}")
            else:
                moved += 1

    # Every new buffer must feed a moved pin or another new buffer
    used = {net for net in buffers.values()}
    for name, (master, pins) in after.items():
        if name in before:
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and net != before[name][1].get(pin):
                    used.add(net)
    for net in buffers:
        if net not in used:
            failures.append(f"new buffer output {net} feeds no moved pin")

    print(f"compare_netlists: {len(before)} instances before, {len(after)} after")
    print(f"compare_netlists: {swaps} threshold-flavor swaps, {resizes} resizes, "
          f"{len(buffers)} new buffers, {moved} pins moved behind them")
    for line in failures[:50]:
        print(f"FAIL {line}")
    if failures:
        print(f"compare_netlists: FAIL, {len(failures)} differences of other kinds")
        sys.exit(1)
    print("compare_netlists: PASS, the netlists differ only by flavor swaps, resizes and inserted buffers")


if __name__ == "__main__":
    main()
