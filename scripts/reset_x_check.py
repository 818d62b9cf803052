#!/usr/bin/env python3
"""Four-state reset simulation of one level in Icarus Verilog: every flop, latch and memory starts unknown."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CANNOT_RUN = 2


# the scan flop comes in only after synthesis
ALWAYS_PROBED = {"DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R", "DLLx1_ASAP7_75t_R"}


# flop and latch outputs change this long after their clock, so that no clock buffer races the data
OUTPUT_DELAY_NS = 0.01


class CannotRun(Exception):
    pass


def write_probe(masters, ports, path):
    """Each sequential cell of the netlist alone, its clock held where it stores; its output must start unknown."""
    lines = ["`timescale 1ns/1ps", "module reset_x_probe;", "  int initialised = 0;"]
    checks = []
    probed = {m for m in masters if cell_models.SEQUENTIAL.match(m)} | ALWAYS_PROBED
    for index, master in enumerate(sorted(probed)):
        pins = ports[cell_models.kit_model(master, ports)]
        # latches and clock gates hold while the clock is high, rising-edge flops while it is low
        holding_clock = "1'b1" if re.match(r"^(ICG|DLL|DFFL|SDFL)", master) else "1'b0"
        connections = []
        for pin, direction in pins:
            if direction == "output":
                lines.append(f"  wire probe_{index}_{pin};")
                connections.append(f".{pin}(probe_{index}_{pin})")
                checks.append((master, f"probe_{index}_{pin}", pin))
            elif pin == "CLK":
                connections.append(f".CLK({holding_clock})")
            elif pin in ("RESETN", "SETN"):
                connections.append(f".{pin}(1'b1)")
            else:
                connections.append(f".{pin}(1'b0)")
        lines.append(f"  {master} cell_{index} ({', '.join(connections)});")
    lines.append("  initial begin")
    lines.append("    #0.2;")
    for master, wire, pin in checks:
        lines.append(f"    if ({wire} === 1'bx || {wire} === 1'bz) $display(\"reset_x: model {master} {pin} starts unknown\");")
        lines.append(f"    else begin $display(\"reset_x: model {master} {pin} starts at %b\", {wire}); "
                     "initialised++; end")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(checks)


def design_rtl(level):
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, path) for path in design["files"]]


def memory_models():
    folder = os.path.join(ROOT, "models")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith((".sv", ".v")))


def patched_copy(files, patch, build):
    folder = os.path.join(build, "patched")
    shutil.rmtree(folder, ignore_errors=True)
    for path in files:
        target = os.path.join(folder, os.path.relpath(path, ROOT))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(path, target)
    output = run(["patch", "-p0", "-d", folder, "-i", patch], 60, "patch")
    print(f"reset_x: {os.path.basename(patch)} applied: {output.strip()}")
    return [os.path.join(folder, os.path.relpath(path, ROOT)) for path in files]


def elaborate(level, files, build):
    """Yosys elaboration without optimisation, for RTL that Icarus cannot parse."""
    output = os.path.join(build, f"{level}_elaborated.v")
    script = os.path.join(build, f"{level}_elaborate.ys")
    models = memory_models()
    blackboxes = " ".join(f"--blackboxed-module {os.path.splitext(os.path.basename(path))[0]}" for path in models)
    with open(script, "w") as handle:
        handle.write(f"read_slang -D SYNTHESIS --top {level} --threads 4 --ignore-assertions {blackboxes} "
                     f"{' '.join(files + models)}\n")
        handle.write(f"hierarchy -top {level}\nproc\nwrite_verilog -noattr {output}\n")
    run(["yosys", "-q", "-l", os.path.join(build, f"{level}_elaborate.log"), "-s", script], 1800, "yosys")
    return output


def run(command, timeout, what):
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} not found")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} ran past {timeout} s")
    if result.returncode != 0:
        raise CannotRun(f"{what} failed ({result.returncode}):\n{(result.stdout + result.stderr)[-3000:]}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["opu_part", "opu_cluster"], required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="the level's netlist")
    source.add_argument("--rtl", action="store_true", help="the level's RTL, as listed in its design file")
    parser.add_argument("--part-netlist", help="at the top: the partition's netlist in place of its RTL")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL, as a bad case")
    parser.add_argument("--elaborate", action="store_true", help="simulate the RTL as elaborated by Yosys")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    log = os.path.join(build, "reset_x.log")
    try:
        sources = []
        defines = []
        netlists = []
        if arguments.rtl:
            files = design_rtl(arguments.level)
            if arguments.patch:
                files = patched_copy(files, os.path.abspath(arguments.patch), build)
            sources = [elaborate(arguments.level, files, build)] if arguments.elaborate else files
            described = "RTL elaborated by Yosys" if arguments.elaborate else "RTL"
            if arguments.patch:
                described += f" with {os.path.basename(arguments.patch)}"
        else:
            netlists = [os.path.abspath(arguments.netlist)]
            described = f"netlist {arguments.netlist}"
        if arguments.level == "opu_cluster":
            defines.append("RESET_X_CLUSTER")
            if arguments.part_netlist:
                netlists.append(os.path.abspath(arguments.part_netlist))
                described += f", partition netlist {arguments.part_netlist}"
            elif not arguments.rtl:
                part_files = [f for f in design_rtl("opu_part")]
                sources += part_files
                described += ", partition RTL"
        for path in netlists + sources:
            if not os.path.exists(path):
                raise CannotRun(f"{path} not found")

        models = memory_models()
        cells = []
        if netlists:
            kit = cell_models.kit_files()
            ports = cell_models.kit_ports(kit)
            masters = cell_models.netlist_masters(netlists)
            wrappers = os.path.join(build, "cell_wrappers.v")
            cell_models.write_wrappers(masters, ports, wrappers, OUTPUT_DELAY_NS)
            delayed = []
            for index, path in enumerate(netlists):
                target = os.path.join(build, f"netlist_{index}_{os.path.basename(path)}")
                cell_models.delay_sequential_cells(path, target)
                delayed.append(target)
            netlists = delayed
            probe = os.path.join(build, "reset_x_probe.sv")
            probed = write_probe(masters, ports, probe)
            if probed == 0:
                raise CannotRun("no sequential cell found in the netlist")
            cells = kit + [wrappers, probe]
            defines.append("RESET_X_PROBE")
        print(f"reset_x: {arguments.level}, {described}")

        image = os.path.join(build, "reset_x.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb"]
        command += [f"-D{name}" for name in defines]
        command += [os.path.join(ROOT, "tb", "reset_x_tb.sv")] + netlists + sources + models + cells
        run(command, arguments.timeout, "iverilog")
        output = run(["vvp", "-n", image], arguments.timeout, "vvp")
    except (CannotRun, cell_models.MissingModel, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"reset_x: cannot run: {error}")
        return CANNOT_RUN

    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith(("reset_x:", "RESET_X"))]
    samples = [line for line in lines if ": unknown control output:" in line]
    for line in samples[:5]:
        print(line)
    if len(samples) > 5:
        print(f"reset_x: {len(samples) - 5} more samples with an unknown control output (see {log})")
    unknown_models = [line.split()[2] for line in lines if "starts unknown" in line]
    if unknown_models:
        print(f"reset_x: kit models that start unknown: {', '.join(sorted(set(unknown_models)))}")
    for line in lines:
        if line not in samples and "starts unknown" not in line:
            print(line)
    verdicts = [line for line in lines if line in ("RESET_X PASS", "RESET_X FAIL")]
    if len(verdicts) != 1:
        print(f"reset_x: cannot run: no verdict from the bench (see {log})")
        return CANNOT_RUN
    return 0 if verdicts[0] == "RESET_X PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
