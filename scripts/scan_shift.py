#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  Shift simulation through every traced scan chain
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tb", "scan", "scan_shift_tb.sv")
MEMORY_MODELS = [os.path.join(REPOSITORY, "sim", name)
                 for name in ("fakeram_256x128.v", "fakeregfile_128x64.v")]
CELL_MODEL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.=:])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unexpected text near '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value
    if position != len(text):
        raise NetlistError(f"unexpected text near '{text[position:position + 40]}'")


def read_expression(stream, first):
    """Net of one pin or assign operand: a name, a bit of a bus, a constant or a concatenation."""
    kind, value = first
    if first == ("symbol", "{"):
        members = []
        token = next(stream)
        while token != ("symbol", "}"):
            if token == ("symbol", ","):
                token = next(stream)
                continue
            member, token = read_expression(stream, token)
            members.append(member)
        return tuple(members), next(stream)
    if kind == "number":
        return "'" + value, next(stream)
    if kind != "name":
        raise NetlistError(f"unsupported connection starting with '{value}'")
    following = next(stream)
    if following == ("symbol", "["):
        index = next(stream)[1]
        closing = next(stream)
        if closing != ("symbol", "]"):
            raise NetlistError(f"part select of {value} is not supported")
        return f"{value}[{index}]", next(stream)
    return value, following


def parse_netlist(path, top):
    with open(path) as handle:
        stream = tokens(handle.read())

    instances = {}
    aliases = {}
    modules = []
    inside = False
    statement = []
    for token in stream:
        if token == ("name", "module"):
            name = next(stream)[1]
            modules.append(name)
            inside = name == top
            for token in stream:
                if token == ("symbol", ";"):
                    break
            continue
        if token == ("name", "endmodule"):
            inside = False
            continue
        if not inside:
            continue

        kind, value = token
        if kind == "name" and value in ("input", "output", "inout", "wire", "supply0", "supply1"):
            for token in stream:
                if token == ("symbol", ";"):
                    break
            continue

        if value == "assign":
            target, equals = read_expression(stream, next(stream))
            source, end = read_expression(stream, next(stream))
            if equals != ("symbol", "=") or end != ("symbol", ";"):
                raise NetlistError("only single-bit assign statements are supported")
            aliases[target] = source
            continue

        master = value
        name = next(stream)[1]
        if next(stream) != ("symbol", "("):
            raise NetlistError(f"instance {name} of {master} has no port list")
        pins = {}
        token = next(stream)
        while token != ("symbol", ")"):
            if token == ("symbol", ","):
                token = next(stream)
                continue
            if token != ("symbol", "."):
                raise NetlistError(f"instance {name} uses connections by order")
            pin = next(stream)[1]
            next(stream)
            token = next(stream)
            if token == ("symbol", ")"):
                token = next(stream)
                continue
            net, token = read_expression(stream, token)
            if token != ("symbol", ")"):
                raise NetlistError(f"pin {pin} of {name} is not a single net")
            pins[pin] = net
            token = next(stream)
        if next(stream) != ("symbol", ";"):
            raise NetlistError(f"instance {name} is not closed")
        instances[name] = (master, pins)

    if top not in modules:
        raise NetlistError(f"module {top} not found in {path}")
    if len(modules) > 1:
        raise NetlistError(f"expected a flat netlist, found modules {', '.join(modules)}")
    return instances, aliases


# =============================================================================
# Chain trace
# =============================================================================

def trace_chains(instances, aliases):
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if (SCAN_FLOP.match(master) and pin == "SI") or (REPEATER.match(master) and pin == "A"):
                loads.setdefault(resolve(net), []).append((name, pin))
    port_of = {}
    for chain in range(CHAINS):
        port_of[resolve(f"scan_out[{chain}]")] = chain

    # Scan inputs and scan outputs reached from one net through buffers and inverters
    def endpoints(net, inverted):
        found = []
        pending = [(net, inverted)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in port_of:
                found.append(("port", port_of[net], inverted))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SI":
                    found.append(("flop", name, inverted))
                elif "Y" in pins:
                    pending.append((resolve(pins["Y"]), inverted ^ bool(INVERTER.match(master))))
        return found

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        flops = []
        net, inverted = resolve(f"scan_in[{chain}]"), False
        while True:
            reached = endpoints(net, inverted)
            where = flops[-1][0] if flops else f"scan_in[{chain}]"
            if not reached:
                raise NetlistError(f"chain {chain} breaks after {len(flops)} flops at {where}: "
                                   "no scan input or scan_out is reached")
            if len(reached) > 1:
                names = ", ".join(str(item[1]) for item in reached[:4])
                raise NetlistError(f"chain {chain} forks after {len(flops)} flops at {where}: {names}")
            kind, target, inverted = reached[0]
            if kind == "port":
                if target != chain:
                    raise NetlistError(f"chain {chain} leaves at scan_out[{target}]")
                break
            if target in on_chain:
                raise NetlistError(f"chain {chain} reaches {target} a second time")
            on_chain.add(target)
            inverted = not inverted
            flops.append((target, inverted))
            output = instances[target][1].get("QN")
            if output is None:
                raise NetlistError(f"chain {chain} breaks at {target}: QN is not connected")
            net = resolve(output)
        chains.append((flops, inverted))

    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    stray = sorted(set(scan_flops) - on_chain)
    return chains, stray


# =============================================================================
# Bench inputs
# =============================================================================

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def write_bench_include(work, chains, extra):
    lengths = [len(flops) for flops, _ in chains]
    flops = sum(lengths)
    longest = max(lengths)
    inverted = "".join("1" if chains[chain][1] else "0" for chain in reversed(range(CHAINS)))
    length_list = ", ".join(f"16'd{length}" for length in reversed(lengths))

    with open(os.path.join(work, "scan_chains.vh"), "w") as include, \
            open(os.path.join(work, "scan_positions.mem"), "w") as table:
        include.write(f"localparam integer FLOPS      = {flops};\n")
        include.write(f"localparam integer CYCLES     = {2 * longest + extra};\n")
        include.write(f"localparam [{16 * CHAINS - 1}:0] LENGTHS = {{{length_list}}};\n")
        include.write(f"localparam [{CHAINS - 1}:0] OUT_INVERTED = {CHAINS}'b{inverted};\n\n")
        include.write(f"wire [{flops - 1}:0] flop_state;\n")
        index = 0
        for chain, (members, _) in enumerate(chains):
            for position, (name, parity) in enumerate(members, start=1):
                include.write(f"assign flop_state[{index}] = dut.{verilog_name(name)}.QN;\n")
                table.write(f"{chain:01x}{int(parity):01x}{position:04x}\n")
                index += 1


def cell_models(work):
    """The kit ships RVT models only, so the L and SL names are made from them by renaming."""
    source = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    files = {group: next(os.path.join(source, entry) for entry in sorted(os.listdir(source))
                         if entry.startswith(f"asap7sc7p5t_{group}_RVT"))
             for group in CELL_MODEL_GROUPS}
    files["PHYSICAL"] = os.path.join(source, "empty.v")
    models = []
    folder = os.path.join(work, "models")
    os.makedirs(folder, exist_ok=True)
    for flavour in ("R", "L", "SL"):
        for group, path in files.items():
            target = os.path.join(folder, f"{group}_{flavour}.v")
            with open(path) as handle:
                text = handle.read()
            # Behind a clock tree the flops see their edges in different delta
            # cycles, and a zero-delay Q lets a bit pass two flops in one shift
            # (chain 5 of r09). A flop's output therefore changes 10 ps late.
            if group == "SEQ":
                text = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(target)
    return models


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a bfd_top netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", help="work folder (default: scan_shift beside the netlist)")
    parser.add_argument("--top", default="bfd_top")
    parser.add_argument("--extra", type=int, default=16, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.time()
    work = os.path.abspath(arguments.work or os.path.join(os.path.dirname(arguments.netlist), "scan_shift"))
    os.makedirs(work, exist_ok=True)

    try:
        instances, aliases = parse_netlist(arguments.netlist, arguments.top)
        chains, stray = trace_chains(instances, aliases)
    except (NetlistError, StopIteration) as error:
        print(f"scan_shift: FAIL trace: {error or 'netlist ends early'}")
        return 1

    for chain, (flops, inverted) in enumerate(chains):
        print(f"chain {chain}  {len(flops):5d} flops  out {'inverted' if inverted else 'true'}  "
              f"{flops[0][0] if flops else '-'} .. {flops[-1][0] if flops else '-'}")
    if stray:
        print(f"scan_shift: FAIL trace: {len(stray)} scan flops on no chain, e.g. {', '.join(stray[:4])}")
        return 1
    if any(not flops for flops, _ in chains):
        print("scan_shift: FAIL trace: a chain holds no flop")
        return 1
    traced = time.time()

    write_bench_include(work, chains, arguments.extra)
    binary = os.path.join(work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-I", work, "-s", "scan_shift_tb",
                       BENCH, os.path.abspath(arguments.netlist), *MEMORY_MODELS]
    for model in cell_models(work):
        compile_command += ["-l", model]
    with open(os.path.join(work, "compile.log"), "w") as log:
        status = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        print(f"scan_shift: FAIL compile, see {work}/compile.log")
        return 1
    compiled = time.time()

    # Run from the work folder, because the bench reads the position table by name
    result = subprocess.run(["vvp", "-n", binary, f"+seed={arguments.seed}"], cwd=work,
                            capture_output=True, text=True)
    with open(os.path.join(work, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if not line.startswith(("chain", "error", "scan_shift_tb")):
            continue
        wrong = re.match(r"chain (\d+) .*first wrong flop at position (\d+)", line)
        if wrong:
            chain, position = int(wrong.group(1)), int(wrong.group(2))
            line += f" ({chains[chain][0][position - 1][0]})"
        print(line)

    passed = result.returncode == 0 and "scan_shift_tb: PASS" in result.stdout
    lengths = "/".join(str(len(flops)) for flops, _ in chains)
    print(f"scan_shift: {'PASS' if passed else 'FAIL'} {CHAINS} chains, {lengths} flops, "
          f"trace {traced - start:.0f} s, compile {compiled - traced:.0f} s, "
          f"simulation {time.time() - compiled:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
