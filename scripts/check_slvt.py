#!/usr/bin/env python3
"""SLVT share of one level's standard cells, from a netlist, a DEF or an OpenROAD database."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import structural_netlist  # noqa: E402

STANDARD_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CANNOT_RUN = 2


def netlist_masters(path, top):
    modules = structural_netlist.read(path)
    counts = collections.Counter()

    # cells of submodules count once for each instance of them
    def add(module, factor, depth):
        if depth > 64:
            raise structural_netlist.NetlistError("hierarchy deeper than 64 levels")
        for instance in module.instances:
            if instance.master in modules:
                add(modules[instance.master], factor, depth + 1)
            else:
                counts[instance.master] += factor

    add(structural_netlist.top_module(modules, top), 1, 0)
    return counts


def def_masters(path):
    counts = collections.Counter()
    inside = False
    expected = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                break
            if inside and words[0] == "-":
                counts[words[2]] += 1
    if expected is None:
        raise ValueError("no COMPONENTS section")
    if sum(counts.values()) != expected:
        raise ValueError(f"COMPONENTS announces {expected} and lists {sum(counts.values())}")
    return counts


def database_masters(path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "masters.tcl")
        listing = os.path.join(folder, "masters.txt")
        with open(script, "w") as handle:
            handle.write(f"""read_db {{{path}}}
set channel [open {{{listing}}} w]
foreach inst [[ord::get_db_block] getInsts] {{ puts $channel [[$inst getMaster] getName] }}
close $channel
""")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(listing):
            raise RuntimeError(f"openroad failed on {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(listing) as handle:
            return collections.Counter(line.strip() for line in handle if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="structural netlist (.v), DEF or OpenROAD database (.odb)")
    parser.add_argument("--top", help="top module of a netlist with several")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    arguments = parser.parse_args()

    try:
        if arguments.design.endswith(".odb"):
            masters = database_masters(arguments.design)
        elif arguments.design.endswith(".def"):
            masters = def_masters(arguments.design)
        else:
            masters = netlist_masters(arguments.design, arguments.top)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired, structural_netlist.NetlistError) as error:
        print(f"slvt: cannot read {arguments.design}: {error}")
        return CANNOT_RUN

    flavours = collections.Counter()
    physical = 0
    macros = collections.Counter()
    for master, count in masters.items():
        match = STANDARD_CELL.match(master)
        if match is None:
            macros[master] += count
        elif PHYSICAL_ONLY.match(match.group("base")):
            physical += count
        else:
            flavours[match.group("flavour")] += count

    total = sum(flavours.values())
    if total == 0:
        print(f"slvt: no standard cells found in {arguments.design}")
        return CANNOT_RUN

    share = 100.0 * flavours["SL"] / total
    print(f"slvt: {arguments.design}")
    print(f"slvt: standard cells {total}: SLVT {flavours['SL']}, RVT {flavours['R']}, LVT {flavours['L']}")
    print(f"slvt: left out: {physical} tap, fill and decap cells, "
          f"{sum(macros.values())} macros ({', '.join(f'{n} {c}' for n, c in sorted(macros.items())) or 'none'})")
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"slvt: SLVT share {share:.2f} % (limit {arguments.limit_pct:g} %) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
