#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist, with the chains read from its connectivity."""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import structural_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CANNOT_RUN = 2
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\S*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\S*_ASAP7_75t_(R|L|SL)$")
LOCKUP = re.compile(r"^(DLL|DHL)x\d+_ASAP7_75t_(R|L|SL)$")

# flop outputs change this long after the clock edge, so that no clock buffer races the chain's data
OUTPUT_DELAY_NS = 0.01


class BrokenChain(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.lockups = 0
        self.segments = []

    @property
    def length(self):
        return len(self.flops) + sum(segment.length for _, segment in self.segments)

    @property
    def inverted(self):
        return (self.inversions + sum(segment.inversions for _, segment in self.segments)) % 2

    @property
    def total_inversions(self):
        return self.inversions + sum(segment.inversions for _, segment in self.segments)


class Connectivity:
    def __init__(self, module, segment_modules):
        self.module = module
        self.aliases = structural_netlist.Aliases(module)
        self.loads = {}
        self.segment_modules = segment_modules
        for instance in module.instances:
            for pin, bits in instance.connections.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.aliases.find(bit), []).append((instance, pin, position))

    def net(self, bit):
        return self.aliases.find(bit)

    def segment_port_bit(self, instance, pin, position):
        module = self.segment_modules[instance.master]
        msb, lsb = module.widths[pin] or (0, 0)
        return msb - position if msb >= lsb else msb + position

    def segment_pin_bits(self, instance, pin, index):
        bits = instance.connections.get(pin)
        if bits is None:
            raise BrokenChain(f"{instance.name} has no {pin} connection")
        module = self.segment_modules[instance.master]
        msb, lsb = module.widths[pin] or (0, 0)
        position = msb - index if msb >= lsb else index - msb
        return bits[position]

    def next_elements(self, bit, output_bit):
        """Chain elements reached from a net through buffers and inverters: (kind, instance, detail, inversions)."""
        found = []
        seen = set()
        pending = [(self.net(bit), 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == self.net(output_bit):
                found.append(("output", None, None, inversions))
            for instance, pin, position in self.loads.get(net, []):
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, None, inversions))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", instance, None, inversions))
                elif master in self.segment_modules and pin.startswith("scan_in"):
                    found.append(("segment", instance, self.segment_port_bit(instance, pin, position), inversions))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.net(instance.connections["Y"][0]), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.net(instance.connections["Y"][0]), inversions + 1))
        return found


def trace_chains(module, input_bus, output_bus, segment_chains, segment_modules):
    connectivity = Connectivity(module, segment_modules)
    width = module.widths.get(input_bus)
    if input_bus not in module.directions or output_bus not in module.directions:
        raise BrokenChain(f"{module.name} has no {input_bus} or {output_bus} port")
    msb, lsb = width or (0, 0)
    indices = range(min(msb, lsb), max(msb, lsb) + 1)
    chains = []
    visited = set()
    for index in indices:
        chain = Chain(index)
        input_bit = f"{input_bus}[{index}]" if width else input_bus
        output_bit = f"{output_bus}[{index}]" if module.widths.get(output_bus) else output_bus
        bit = input_bit
        for _ in range(10 ** 6):
            found = connectivity.next_elements(bit, output_bit)
            if len(found) != 1:
                what = ", ".join(f"{kind} {instance.name if instance else output_bit}" for kind, instance, _, _ in found)
                raise BrokenChain(f"chain {index}: after {len(chain.flops)} flops, net {bit} reaches "
                                  f"{len(found)} chain elements{': ' + what if what else ''}")
            kind, instance, detail, inversions = found[0]
            chain.inversions += inversions
            if kind == "output":
                break
            key = instance.name if detail is None else f"{instance.name}.{input_bus}[{detail}]"
            if key in visited:
                raise BrokenChain(f"chain {index}: {key} is reached twice")
            visited.add(key)
            if kind == "flop":
                chain.flops.append(instance.name)
                chain.inversions += 1
                bit = instance.connections["QN"][0]
            elif kind == "lockup":
                chain.lockups += 1
                bit = instance.connections["Q"][0]
            else:
                segment = segment_chains[instance.master][detail]
                chain.segments.append((instance.name, segment))
                bit = connectivity.segment_pin_bits(instance, output_bus, detail)
        if chain.length == 0:
            raise BrokenChain(f"chain {index} holds no flop")
        chains.append(chain)

    scan_flops = [instance.name for instance in module.instances if SCAN_FLOP.match(instance.master)]
    left_out = [name for name in scan_flops if name not in visited]
    return chains, scan_flops, left_out


def write_segment_model(module, chains, path):
    """A hardened block as shift registers of its traced chains, for a top whose blocks' chains run alone."""
    lines = ["`timescale 1ns/1ps", f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        width = module.widths[port]
        lines.append(f"  {module.directions[port]} {f'[{width[0]}:{width[1]}] ' if width else ''}{port};")
    for port in module.ports:
        if module.directions[port] == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    for index, chain in sorted(chains.items()):
        lines.append(f"  reg [{chain.length - 1}:0] chain_{index};")
        shifted = f"{{chain_{index}[{chain.length - 2}:0], scan_in[{index}]}}" if chain.length > 1 else f"scan_in[{index}]"
        lines.append(f"  always @(posedge clk) if (scan_en) chain_{index} <= {shifted};")
        inversion = " ^ 1'b1" if chain.inverted else ""
        lines.append(f"  assign #({OUTPUT_DELAY_NS}) scan_out[{index}] = chain_{index}[{chain.length - 1}]{inversion};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_dut(module, path, hold):
    ports = set(module.directions)
    lines = ["module scan_dut #(parameter int CHAINS = 1) (input clk, input [CHAINS-1:0] scan_in, "
             "output [CHAINS-1:0] scan_out);"]
    connections = [".clk(clk)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for name, value in hold.items():
        if name not in ports:
            continue
        connections.append(f".{name}({value})")
    lines.append(f"  {module.name} top ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--segment", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block's netlist, whose chains join the top's between its scan ports")
    parser.add_argument("--segment-model", action="store_true",
                        help="simulate each block as shift registers of its traced chains, which its own run checks")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="inputs held during shift besides scan_en and test_mode (1)")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--pattern", type=int, default=64, help="bits compared at each scan output")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    try:
        segment_chains = {}
        segment_modules = {}
        segment_netlists = []
        for entry in arguments.segment:
            name, path = entry.split("=", 1)
            segment = structural_netlist.top_module(structural_netlist.read(path), name)
            chains, flops, left_out = trace_chains(segment, "scan_in", "scan_out", {}, {})
            if left_out:
                raise BrokenChain(f"{name}: {len(left_out)} of {len(flops)} scan flops in no chain, "
                                  f"such as {', '.join(left_out[:3])}")
            segment_chains[name] = {chain.index: chain for chain in chains}
            segment_modules[name] = segment
            segment_netlists.append(path)
            print(f"scan_shift: segment {name}: {len(chains)} chains, "
                  f"{', '.join(str(chain.length) for chain in chains)} flops")

        module = structural_netlist.top_module(structural_netlist.read(arguments.netlist), arguments.top)
        chains, flops, left_out = trace_chains(module, "scan_in", "scan_out", segment_chains, segment_modules)
    except BrokenChain as error:
        print(f"scan_shift: broken chain: {error}")
        print("SCAN_SHIFT FAIL")
        return 1
    except (OSError, ValueError, KeyError, structural_netlist.NetlistError) as error:
        print(f"scan_shift: cannot read the netlists: {error!r}")
        return CANNOT_RUN

    print(f"scan_shift: {module.name}: {len(chains)} chains, {len(flops)} scan flops of its own")
    for chain in chains:
        through = "".join(f", through {name} ({segment.length})" for name, segment in chain.segments)
        print(f"scan_shift: chain {chain.index}: {chain.length} flops, {chain.lockups} lockup latches, "
              f"{chain.total_inversions} inversions{through}")
    if left_out:
        print(f"scan_shift: {len(left_out)} scan flops in no chain, such as {', '.join(left_out[:3])}")
        print("SCAN_SHIFT FAIL")
        return 1

    hold = {"scan_en": "1'b1", "test_mode": "1'b1"}
    for entry in arguments.hold:
        name, value = entry.split("=", 1)
        hold[name] = value
    try:
        kit = cell_models.kit_files()
        ports = cell_models.kit_ports(kit)
        netlists = [os.path.abspath(arguments.netlist)]
        delayed = []
        if arguments.segment_model:
            for name, segment in segment_modules.items():
                model = os.path.join(build, f"{name}_chains.v")
                write_segment_model(segment, segment_chains[name], model)
                delayed.append(model)
                print(f"scan_shift: {name} simulated as shift registers of its traced chains")
        else:
            netlists += [os.path.abspath(path) for path in segment_netlists]
        for index, path in enumerate(netlists):
            target = os.path.join(build, f"netlist_{index}_{os.path.basename(path)}")
            cell_models.delay_sequential_cells(path, target)
            delayed.append(target)
        wrappers = os.path.join(build, "cell_wrappers.v")
        cell_models.write_wrappers(cell_models.netlist_masters(netlists), ports, wrappers, OUTPUT_DELAY_NS)
        dut = os.path.join(build, "scan_dut.sv")
        write_dut(module, dut, hold)
        models = sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models")))
        image = os.path.join(build, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                   f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.PERIOD={arguments.period_ns}",
                   f"-Pscan_shift_tb.PATTERN={arguments.pattern}",
                   os.path.join(ROOT, "tb", "scan_shift_tb.sv"), dut] + delayed + models + kit + [wrappers]
        plusargs = []
        for position, chain in enumerate(chains):
            plusargs += [f"+length_{position}={chain.length}", f"+inverted_{position}={chain.inverted}"]
        output = ""
        for step in (command, ["vvp", "-n", image] + plusargs):
            if shutil.which(step[0]) is None:
                raise cell_models.MissingModel(f"{step[0]} not found")
            result = subprocess.run(step, capture_output=True, text=True, timeout=arguments.timeout, cwd=ROOT)
            if result.returncode != 0:
                raise RuntimeError(f"{step[0]} failed ({result.returncode}):\n{(result.stdout + result.stderr)[-3000:]}")
            output = result.stdout
    except (cell_models.MissingModel, OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: cannot run: {error}")
        return CANNOT_RUN

    with open(os.path.join(build, "scan_shift.log"), "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith(("scan_shift:", "SCAN_SHIFT"))]
    for line in lines:
        print(line)
    verdicts = [line for line in lines if line in ("SCAN_SHIFT PASS", "SCAN_SHIFT FAIL")]
    if len(verdicts) != 1:
        print("scan_shift: cannot run: no verdict from the bench")
        return CANNOT_RUN
    return 0 if verdicts[0] == "SCAN_SHIFT PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
