#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py
# Gate-level shift simulation through every scan chain
# ------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms" / "asap7"))
THREADS = os.environ.get("SCAN_THREADS", "2")
RUN_SECONDS = int(os.environ.get("SCAN_SECONDS", "900"))

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) +\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^ assign (\\\S+ |[^\s;]+) = (\\\S+ |[^\s;]+) ?;", re.M)
SCAN_OUT = re.compile(r"scan_out\[\d+\]")


class CheckError(Exception):
    pass


def run(command, log, env=None, timeout=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=env, cwd=PROJECT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, log in {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} ended with code {result.returncode}, log in {log}")


# ------------------------------------------------------------------
# Netlist and expected chains
# ------------------------------------------------------------------

def write_netlist(database, folder):
    netlist = folder / "texel_eta.v"
    chains = folder / "chains.txt"
    for stale in (netlist, chains):
        stale.unlink(missing_ok=True)

    env = dict(os.environ, SCAN_ODB=str(database), SCAN_OUT=str(folder),
               SCAN_THREADS=THREADS, FLOW_HOME=str(FLOW_HOME), PLATFORM_DIR=str(PLATFORM_DIR))
    run(["openroad", "-no_splash", "-exit", "-threads", THREADS, "scripts/scan_netlist.tcl"],
        folder / "netlist.log", env=env)
    if not netlist.is_file() or not chains.is_file():
        raise CheckError(f"openroad wrote no netlist or chain list, log in {folder / 'netlist.log'}")
    for line in (folder / "netlist.log").read_text().splitlines():
        if line.startswith("WARNING: net"):
            print(line)

    expected = []
    for line in chains.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("clk", "ring_clk") or not fields[2].isdigit():
            raise CheckError(f"unparsed line in {chains}: {line!r}")
        if int(fields[0]) != len(expected):
            raise CheckError(f"chain list {chains} is out of order at {line!r}")
        expected.append((fields[1], int(fields[2])))
    if len(expected) != 9:
        raise CheckError(f"{chains} lists {len(expected)} chains, the ports carry 9")
    return netlist, expected


# ------------------------------------------------------------------
# Chains of the netlist
# ------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


# Each chain is followed from scan_in through SI and QN to scan_out.
# Hold repair puts buffers on the scan nets, so the search passes through
# buffers and inverters.
def trace_chains(netlist, count):
    text = netlist.read_text()
    loads = {}
    outputs = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if cell.startswith("SDFH"):
            loads.setdefault(pins.get("SI"), []).append(("flop", name))
            outputs[name] = pins.get("QN")
        elif re.match(r"(BUF|INV|HB)", cell):
            loads.setdefault(pins.get("A"), []).append(("buffer", name))
            outputs[name] = pins.get("Y")
    for match in ASSIGN.finditer(text):
        port = match.group(1).strip()
        if SCAN_OUT.fullmatch(port):
            loads.setdefault(match.group(2).strip(), []).append(("port", port))

    def scan_loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if SCAN_OUT.fullmatch(net):
                found.append(("port", net))
            for kind, name in loads.get(net, ()):
                if kind == "buffer":
                    pending.append(outputs[name])
                else:
                    found.append((kind, name))
        return found

    chains = []
    reached = set()
    for index in range(count):
        net = f"scan_in[{index}]"
        flops = []
        while True:
            found = scan_loads(net)
            if len(found) != 1:
                after = plain(flops[-1]) if flops else f"scan_in[{index}]"
                raise CheckError(f"chain {index} of {netlist} has {len(found)} scan loads after {after}")
            kind, name = found[0]
            if kind == "port":
                break
            if name in reached:
                raise CheckError(f"{plain(name)} is reached twice in {netlist}, again from chain {index}")
            reached.add(name)
            flops.append(name)
            net = outputs[name]
        chains.append((f"scan_in[{index}]", name, [plain(flop) for flop in flops]))
    return chains


# ------------------------------------------------------------------
# Chain view
# ------------------------------------------------------------------

# The view is the DEF SCANCHAINS file that flow/views.tcl writes. Anything
# outside that form is refused rather than skipped.
def read_view(path):
    if not path.is_file():
        raise CheckError(f"no scan chain view {path}")
    tokens = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        tokens += [(token, line_number) for token in line.split("#", 1)[0].split()]
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(*wanted):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path} ends early")
        token, line_number = tokens[position]
        if wanted and token not in wanted:
            raise CheckError(f"unparsed {token!r} at line {line_number} of {path}, expected {' or '.join(wanted)}")
        position += 1
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise CheckError(f"unparsed {token!r} at line {tokens[position - 1][1]} of {path}, expected a count")
        return int(token)

    for keyword, value in (("VERSION", None), ("DIVIDERCHAR", '"/"'), ("BUSBITCHARS", '"[]"'), ("DESIGN", "texel_eta")):
        take(keyword)
        take(*([value] if value else []))
        take(";")
    take("SCANCHAINS")
    count = number()
    take(";")

    chains = []
    while take("-", "END") == "-":
        chain = {"name": take(), "flops": []}
        while take("+", ";") == "+":
            keyword = take("PARTITION", "START", "STOP", "ORDERED")
            if keyword in chain:
                raise CheckError(f"{keyword} is given twice in chain {chain['name']} of {path}, line {tokens[position - 1][1]}")
            if keyword == "PARTITION":
                chain[keyword] = take()
                if peek() == "MAXBITS":
                    take()
                    chain["MAXBITS"] = number()
            elif keyword in ("START", "STOP"):
                take("PIN")
                chain[keyword] = take()
            else:
                chain[keyword] = True
                while peek() not in ("+", ";", None):
                    name = re.sub(r"\\(.)", r"\1", take())
                    take("(")
                    take("IN")
                    scan_in = take()
                    take(")")
                    take("(")
                    take("OUT")
                    scan_out = take()
                    take(")")
                    chain["flops"].append((name, scan_in, scan_out))
        missing = {"PARTITION", "MAXBITS", "START", "STOP", "ORDERED"} - set(chain)
        if missing:
            raise CheckError(f"chain {chain['name']} of {path} has no {', '.join(sorted(missing))}")
        chains.append(chain)
    take("SCANCHAINS")
    take("END")
    take("DESIGN")
    if position != len(tokens):
        raise CheckError(f"unparsed {tokens[position][0]!r} at line {tokens[position][1]} of {path}")
    if count != len(chains):
        raise CheckError(f"{path} announces {count} chains and holds {len(chains)}")
    return chains


# Every difference is printed. The result maps each failing chain of the
# netlist to its messages, with None for the view as a whole.
def compare_view(path, traced, expected):
    view = read_view(path)
    failures = {}
    if len(view) != len(traced):
        failures.setdefault(None, []).append(f"{len(view)} chains, the netlist has {len(traced)}")
    by_port = {}
    for chain in view:
        if chain["START"] in by_port:
            failures.setdefault(None, []).append(f"two chains start at {chain['START']}")
        by_port[chain["START"]] = chain

    for index, (scan_in, scan_out, flops) in enumerate(traced):
        chain = by_port.get(scan_in)
        if chain is None:
            failures.setdefault(index, []).append(f"no chain starts at {scan_in}")
            continue
        clock = expected[index][0]
        names = [name for name, _, _ in chain["flops"]]
        pins = {(scan_in_pin, scan_out_pin) for _, scan_in_pin, scan_out_pin in chain["flops"]}
        differing = [place for place, (listed, found) in enumerate(zip(names, flops)) if listed != found]
        messages = []
        if chain["STOP"] != scan_out:
            messages.append(f"stops at {chain['STOP']}, the netlist at {scan_out}")
        if chain["PARTITION"] != clock:
            messages.append(f"is on {chain['PARTITION']}, the netlist on {clock}")
        if chain["MAXBITS"] != len(names):
            messages.append(f"gives MAXBITS {chain['MAXBITS']} and lists {len(names)} flops")
        if len(names) != len(flops):
            messages.append(f"lists {len(names)} flops, the netlist has {len(flops)}")
        if pins != {("SI", "QN")}:
            messages.append(f"names the pins {sorted(pins)}, the flops shift from SI to QN")
        if differing:
            first = differing[0]
            messages.append(f"order differs at {len(differing)} places, first at flop {first + 1} "
                            f"(view {names[first]}, netlist {flops[first]})")
        if messages:
            failures[index] = [f"{chain['name']} {message}" for message in messages]

    for index, messages in failures.items():
        label = "view" if index is None else f"view chain {index}"
        for message in messages:
            print(f"SCAN FAIL: {label}: {message}")
    if not failures:
        lengths = " ".join(str(len(flops)) for _, _, flops in traced)
        print(f"scan-shift: {path.name} matches the {len(traced)} chains of the netlist ({lengths})")
    return failures


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# Cell models are written from the functions in the kit's Liberty files.
# The kit's Verilog models carry RVT names only and timing-check gates in
# every flop, which slowed the shift in Icarus by 1.3 to 3.5 times. The
# clock gate has no function in Liberty and is written out here.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always_latch
        if (!CLK)
            enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
"""

THRESHOLDS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram_256x128", "fakeram7_256x32"}


def liberty_text(threshold, cache={}):
    if threshold not in cache:
        files = sorted((PLATFORM_DIR / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{threshold}_SS_nldm_*.lib*"))
        if len(files) < 5:
            raise CheckError(f"found {len(files)} {threshold} Liberty files, expected five")
        parts = []
        for path in files:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as stream:
                parts.append(stream.read())
        cache[threshold] = "\n".join(parts)
    return cache[threshold]


def verilog_expression(function, names, cell):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    if expression in ("0", "1"):
        return f"1'b{expression}"
    unknown = set(re.findall(r"[A-Za-z_]\w*", expression)) - names
    if unknown or not re.fullmatch(r"[\w\s~&|^()]*", expression):
        raise CheckError(f"cannot read the function {function!r} of {cell}")
    return expression


def cell_model(cell):
    suffix = next((suffix for suffix in THRESHOLDS if cell.endswith(suffix)), None)
    if suffix is None:
        raise CheckError(f"no model for {cell}")
    if PHYSICAL_ONLY.match(cell):
        return f"module {cell};\nendmodule\n"
    if cell.startswith("ICG"):
        return CLOCK_GATE.format(name=cell)

    text = liberty_text(THRESHOLDS[suffix])
    header = re.search(r"\n\s*cell \(" + re.escape(cell) + r"\)\s*\{", text)
    if header is None:
        raise CheckError(f"no Liberty cell {cell}")
    following = re.search(r"\n\s*cell \(", text[header.end():])
    block = text[header.end():header.end() + following.start() if following else len(text)]

    inputs = []
    outputs = []
    for pin in re.finditer(r"\n\s*pin \((\w+)\)\s*\{", block):
        after = re.search(r"\n\s*(pin|ff|latch|statetable) \(", block[pin.end():])
        body = block[pin.end():pin.end() + after.start() if after else len(block)]
        direction = re.search(r"\bdirection : (\w+);", body).group(1)
        function = re.search(r'\bfunction : "(.*?)";', body)
        if direction == "input":
            inputs.append(pin.group(1))
        elif direction == "output":
            if function is None:
                raise CheckError(f"output {pin.group(1)} of {cell} has no function")
            outputs.append((pin.group(1), function.group(1)))

    ports = [f"input {name}" for name in inputs] + [f"output {name}" for name, _ in outputs]
    lines = [f"module {cell} ({', '.join(ports)});"]
    names = set(inputs)
    if re.search(r"\n\s*(latch|statetable) \(", block):
        raise CheckError(f"no model for the latch {cell}")
    flop = re.search(r"\n\s*ff \((\w+),\s*(\w+)\)\s*\{(.*?)\}", block, re.S)
    if flop:
        state, inverse, body = flop.groups()
        attributes = dict(re.findall(r'(\w+) : "(.*?)";', body))
        if set(attributes) - {"clocked_on", "next_state", "power_down_function"}:
            raise CheckError(f"no model for the set or reset of {cell}")
        edge = {"CLK": "posedge", "!CLK": "negedge"}.get(attributes.get("clocked_on"))
        if edge is None or "next_state" not in attributes:
            raise CheckError(f"cannot read the flop of {cell}")
        lines += [f"    reg {state};",
                  f"    always @({edge} CLK) {state} <= {verilog_expression(attributes['next_state'], names, cell)};",
                  f"    wire {inverse} = ~{state};"]
        names |= {state, inverse}
    for name, function in outputs:
        lines.append(f"    assign {name} = {verilog_expression(function, names, cell)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_models(netlist, folder):
    cells = sorted(set(match.group(1) for match in INSTANCE.finditer(netlist.read_text())) - MACROS)
    target = folder / "cells.v"
    target.write_text("\n".join(cell_model(cell) for cell in cells))
    return target


# ------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------

# Two neighbours in one chain swap their SI nets. The earlier one then
# takes its own QN and drops out, so the chain shortens by one.
def break_chain(netlist, target):
    text = netlist.read_text()
    flops = []
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith("SDFH"):
            pins = dict(PIN.findall(match.group(3)))
            flops.append((match, pins))
    if not flops:
        raise CheckError(f"no SDFH flop found in {netlist}")

    driver = {pins["QN"].strip(): index for index, (_, pins) in enumerate(flops)}
    middle = len(flops) // 2
    for offset in range(len(flops)):
        later = (middle + offset) % len(flops)
        earlier = driver.get(flops[later][1]["SI"].strip())
        if earlier is not None and earlier != later:
            break
    else:
        raise CheckError("no flop takes SI straight from another flop")

    edits = []
    for index, net in ((later, flops[earlier][1]["SI"]), (earlier, flops[later][1]["SI"])):
        match = flops[index][0]
        body, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({net})", match.group(3))
        if count != 1:
            raise CheckError(f"flop {match.group(2).strip()} has {count} SI pins")
        edits.append((match.start(3), match.end(3), body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    target.write_text(text)

    names = [flops[index][0].group(2).strip() for index in (earlier, later)]
    print(f"scan-shift: broken copy swaps the SI nets of {names[0]} and {names[1]}")


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

def simulate(netlist, expected, folder, models):
    image = folder / "scan_shift.vvp"
    sources = ["tb/scan_shift_tb.sv", "tb/scan_shift_macros.sv", str(models), str(netlist)]
    started = time.time()
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), *sources],
        folder / "compile.log")
    compiled = time.time()

    arguments = []
    for chain, (clock, length) in enumerate(expected):
        arguments += [f"+length{chain}={length}", f"+ring{chain}={int(clock == 'ring_clk')}"]
    log = folder / "run.log"
    run(["vvp", "-n", str(image), *arguments], log, timeout=RUN_SECONDS)
    finished = time.time()
    print(f"scan-shift: compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("chain ", "note:", "SCAN")):
            print(line)
    verdicts = [line for line in lines if re.match(r"SCAN (PASS|FAIL)", line)]
    if not verdicts:
        raise CheckError(f"the simulation gave no verdict, log in {log}")
    failed = [line for line in lines if line.startswith("chain ") and not line.endswith(" ok")]
    return verdicts[-1] == "SCAN PASS" and not failed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(PROJECT / "build" / "texel_eta" / "final.odb"))
    parser.add_argument("--view")
    parser.add_argument("--negative", action="store_true")
    parser.add_argument("--view-damage")
    arguments = parser.parse_args()
    if arguments.negative and not arguments.view_damage:
        parser.error("--negative needs --view-damage")

    database = Path(arguments.database).absolute()
    view = Path(arguments.view or database.parent / "views" / "texel_eta.scandef").absolute()
    started = time.time()
    folder = Path(os.environ.get("SCAN_DIR", PROJECT / "build" / "scan")) / database.stem

    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        if not database.is_file():
            raise CheckError(f"no database {database}")
        if not view.is_file():
            raise CheckError(f"no scan chain view {view}")
        folder.mkdir(parents=True, exist_ok=True)

        netlist, expected = write_netlist(database, folder)
        print("scan-shift: expected chain lengths " + " ".join(str(length) for _, length in expected))
        traced = trace_chains(netlist, len(expected))
        view_failures = compare_view(view, traced, expected)
        models = write_models(netlist, folder)

        if not arguments.negative:
            passed, _ = simulate(netlist, expected, folder, models)
            if view_failures:
                print("SCAN FAIL: the chain view does not match the netlist")
            print(f"scan-shift: {time.time() - started:.0f} s in all")
            return 0 if passed and not view_failures else 1

        broken = folder / "negative"
        broken.mkdir(exist_ok=True)
        if view_failures:
            print("scan-shift-negative: the view fails before any damage")
            return 1
        damaged = broken / view.name
        shutil.copyfile(view, damaged)
        run(["bash", arguments.view_damage, str(damaged)], broken / "view_damage.log")
        print((broken / "view_damage.log").read_text().strip())
        view_failures = compare_view(damaged, traced, expected)
        if not view_failures:
            print("scan-shift-negative: the damaged view passed, the check missed it")
            return 1
        if None in view_failures or len(view_failures) != 1:
            print(f"scan-shift-negative: {len(view_failures)} chains of the damaged view failed, expected one")
            return 1
        print("scan-shift-negative: the damaged view failed as it should")

        copy = broken / "texel_eta.v"
        break_chain(netlist, copy)
        passed, failed = simulate(copy, expected, broken, models)
        print(f"scan-shift: {time.time() - started:.0f} s in all")
        if passed:
            print("scan-shift-negative: the broken chain passed, the check missed it")
            return 1
        if len(failed) != 1:
            print(f"scan-shift-negative: {len(failed)} chains failed, expected the broken one only")
            return 1
        print("scan-shift-negative: the broken chain failed as it should")
        return 0
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
