import argparse
import pathlib
import re
import subprocess
import sys
import time

CHAINS = 8
CORE_CHAINS = 7
WINDOW = 512                # shift cycles checked after the longest chain is flushed
TAIL = 256                  # output bits matched against the input to name the delay that fits

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+$")


class CannotRun(Exception):
    pass


class ChainError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CELL MODELS
# Buffers and inverters are recognised from their function in the models, not from their names.
def read_cells(path):
    cells = {}
    text = path.read_text()
    for match in re.finditer(r"^module (\w+)\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        kind = "other"
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.findall(rf"^\s*assign {outputs[0]} = (~?){inputs[0]};", body, re.M)
            if function:
                kind = "inverter" if function[0] else "buffer"
        if name.startswith("SDFH") and {"SI", "SE", "CLK", "D"} <= set(inputs) and outputs == ["QN"]:
            kind = "scan_flop"
        cells[name] = {"inputs": inputs, "outputs": outputs, "kind": kind}
    if not cells:
        raise CannotRun(f"no cell models in {path}")
    return cells


# NETLIST
def net_reference(tokens):
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def read_netlist(path, top):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]

    netlist = {"instances": {}, "assigns": {}, "nets": set(), "ports": {}, "text": text}
    position = 0
    while position < len(tokens) and not (tokens[position][0] == "module" and tokens[position + 1][0] == top):
        position += 1
    if position == len(tokens):
        raise CannotRun(f"{path} has no module {top}")
    while tokens[position][0] != ";":
        position += 1
    position += 1

    while position < len(tokens):
        statement_start = position
        while tokens[position][0] != ";" and tokens[position][0] != "endmodule":
            position += 1
        if tokens[position][0] == "endmodule":
            break
        statement = [token for token, _ in tokens[statement_start:position]]
        offsets = [offset for _, offset in tokens[statement_start:position]]
        position += 1
        keyword = statement[0]

        if keyword in ("input", "output", "inout", "wire"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if keyword == "wire":
                    netlist["nets"].add(name)
                else:
                    netlist["ports"][name] = (keyword, width)
        elif keyword == "assign":
            equals = statement.index("=")
            target = net_reference(statement[1:equals])
            source = net_reference(statement[equals + 1:])
            if target and source:
                netlist["assigns"][target] = source
        else:
            cell, instance = statement[0], statement[1]
            if statement[2] != "(":
                raise CannotRun(f"cannot read the statement of {plain(instance)} in {path}")
            pins = {}
            index = 3
            while statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                index = start
                while depth > 0 or statement[index] != ")":
                    depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(statement[index], 0)
                    index += 1
                pins[pin] = net_reference(statement[start:index]) if index > start else None
                index += 1
                if statement[index] == ",":
                    index += 1
            if statement[index:] != [")"]:
                raise CannotRun(f"cannot read the pins of {plain(instance)} in {path}")
            netlist["instances"][instance] = {"cell": cell, "pins": pins, "offset": offsets[1]}
    return netlist


# CHAIN TRACE
# Each chain is followed backwards from its scan_out port: through buffers, inverters and assigns, and from the QN
# of a scan flop to its SI, until a port is reached.
def trace_chains(netlist, cells):
    drivers = {}
    for name, instance in netlist["instances"].items():
        model = cells.get(instance["cell"])
        if model is None:
            continue
        for pin in model["outputs"]:
            net = instance["pins"].get(pin)
            if net:
                drivers.setdefault(net, []).append((name, pin))

    for port in ("scan_in", "scan_out"):
        if netlist["ports"].get(port, (None, 0))[1] != CHAINS:
            raise CannotRun(f"the netlist has no {CHAINS}-bit port {port}")

    chains = []
    owner = {}
    for chain in range(CHAINS):
        flops = []
        inverters = 0
        net = f"scan_out[{chain}]"
        place = f"scan_out[{chain}]"
        steps = 0
        while True:
            steps += 1
            if steps > 10 * len(netlist["instances"]):
                raise ChainError(f"chain {chain}: the trace from scan_out[{chain}] does not end")
            if net is None:
                raise ChainError(f"chain {chain}: {place} is unconnected")
            if CONSTANT.match(net):
                raise ChainError(f"chain {chain}: {place} is tied to a constant ({net})")
            port = re.match(r"scan_in\[(\d+)\]$", net)
            if port:
                if int(port.group(1)) != chain:
                    raise ChainError(f"chain {chain}: scan_out[{chain}] traces back to {net}")
                break
            if net in netlist["assigns"]:
                net = netlist["assigns"][net]
                continue
            found = drivers.get(net, [])
            if not found:
                raise ChainError(f"chain {chain}: {place} is on net {plain(net)}, which no cell drives")
            if len(found) > 1:
                raise ChainError(f"chain {chain}: net {plain(net)} has {len(found)} drivers")
            name, pin = found[0]
            instance = netlist["instances"][name]
            model = cells[instance["cell"]]
            if model["kind"] in ("buffer", "inverter"):
                inverters += model["kind"] == "inverter"
                place = f"input of {plain(name)}"
                net = instance["pins"].get(model["inputs"][0])
            elif model["kind"] == "scan_flop":
                if name in owner:
                    raise ChainError(f"chain {chain}: {plain(name)} is already in chain {owner[name]}")
                owner[name] = chain
                flops.append(name)
                place = f"SI of {plain(name)}"
                net = instance["pins"].get("SI")
            else:
                raise ChainError(f"chain {chain}: {place} is driven by {instance['cell']} {plain(name)}, "
                                 "not by a buffer, inverter or scan flop")
        if not flops:
            raise ChainError(f"chain {chain}: no scan flop between scan_in[{chain}] and scan_out[{chain}]")
        chains.append({"flops": flops[::-1], "inversions": (len(flops) + inverters) % 2, "inverters": inverters})

    scan_flops = [name for name, instance in netlist["instances"].items()
                  if cells.get(instance["cell"], {}).get("kind") == "scan_flop"]
    outside = [name for name in scan_flops if name not in owner]
    if outside:
        raise ChainError(f"{len(outside)} scan flops are in no chain, {plain(outside[0])} first")
    return chains


# SIMULATION COPY
# Instances that share a name with a net are illegal in Verilog, and both simulators stop on them. The copy takes
# them with a suffix, since instance names do not matter to the shift.
def write_simulation_netlist(netlist, path):
    clashes = sorted((instance["offset"], name) for name, instance in netlist["instances"].items()
                     if name in netlist["nets"] or name in netlist["ports"])
    text = netlist["text"]
    pieces = []
    previous = 0
    for offset, name in clashes:
        pieces.append(text[previous:offset])
        pieces.append(f"\\{plain(name)}_instance " if name.startswith("\\") else f"{name}_instance")
        previous = offset + len(name)
    pieces.append(text[previous:])
    path.write_text("".join(pieces))
    return [plain(name) for _, name in clashes]


def run(command, log, timeout, what):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{what} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{what}: {command[0]} is not installed")
    if status != 0:
        raise CannotRun(f"{what} exited with status {status}, see {log}")
    return time.monotonic() - started


def simulate(arguments, netlist_copy, cycles):
    work = arguments.work
    sources = [str(arguments.bench), str(netlist_copy), str(arguments.cells)] + [str(model) for model in arguments.models]
    top = "mesite_tlm_scan_shift_tb"
    traces = {}
    if arguments.simulator == "icarus":
        image = work / "scan_shift.vvp"
        compile_time = run(["iverilog", "-g2012", "-s", top, "-o", str(image)] + sources,
                           work / "compile.log", arguments.timeout, "iverilog")
        starts = {"unknown": []}
        command = lambda extra: ["vvp", "-n", str(image)] + extra
    else:
        # Verilator has no unknown value, so the same shift runs from flops all low, all high and random instead.
        compile_time = run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--x-initial", "unique",
                            "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top, "-Mdir", str(work / "verilator"),
                            "-o", "scan_shift"] + sources,
                           work / "compile.log", arguments.timeout, "verilator")
        starts = {"low": ["+verilator+rand+reset+0"], "high": ["+verilator+rand+reset+1"],
                  "random": ["+verilator+rand+reset+2", "+verilator+seed+12345"]}
        command = lambda extra: [str(work / "verilator" / "scan_shift")] + extra
    run_time = 0.0
    for start, extra in starts.items():
        trace = work / f"trace_{start}.txt"
        trace.unlink(missing_ok=True)
        log = work / f"run_{start}.log"
        run_time += run(command(extra + [f"+cycles={cycles}", f"+trace={trace}"]), log, arguments.timeout,
                        f"{arguments.simulator} run from {start} flops")
        if f"SCAN_SHIFT_TB DONE {cycles} cycles" not in log.read_text():
            raise CannotRun(f"the {start} run ended early, see {log}")
        traces[start] = trace
    return traces, compile_time, run_time


# TRACE CHECK
# Line m of a domain holds the output left by the rising edge before it and the input for the rising edge after it.
# A chain of L flops therefore gives out at line m the input of line m - L, inverted when the path inverts an odd
# number of times.
def read_trace(path):
    streams = {chain: ([], []) for chain in range(CHAINS)}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "core" and len(fields[1]) == len(fields[2]) == CORE_CHAINS:
            for chain in range(CORE_CHAINS):
                streams[chain][0].append(fields[1][CORE_CHAINS - 1 - chain])
                streams[chain][1].append(fields[2][CORE_CHAINS - 1 - chain])
        elif len(fields) == 3 and fields[0] == "ts" and len(fields[1]) == len(fields[2]) == 1:
            streams[7][0].append(fields[1])
            streams[7][1].append(fields[2])
        else:
            raise CannotRun(f"cannot read trace line '{line}' in {path}")
    return {chain: ("".join(outputs).lower(), "".join(inputs)) for chain, (outputs, inputs) in streams.items()}


def check_stream(outputs, inputs, length, inversions):
    flipped = inputs.translate(str.maketrans("01", "10"))
    expected_source = flipped if inversions else inputs
    checked = len(outputs) - length
    if checked < TAIL:
        return f"only {max(checked, 0)} cycles after the flush"
    unknown = sum(1 for value in outputs[length:] if value not in "01")
    wrong = [cycle for cycle in range(length, len(outputs)) if outputs[cycle] != expected_source[cycle - length]]
    if not wrong:
        return None
    message = f"{len(wrong)} of {checked} bits after the flush differ, first at shift cycle {wrong[0]}"
    if unknown:
        message += f", {unknown} unknown"
    tail = outputs[-TAIL:]
    fits = []
    for source, label in ((inputs, "true"), (flipped, "inverted")):
        found = source.find(tail)
        if found >= 0:
            fits.append(f"{len(outputs) - TAIL - found} ({label})")
    message += "; the output fits a delay of " + " or ".join(fits) if fits else "; the output fits no delay of the input"
    return message


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--cells", type=pathlib.Path, required=True)
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--top", default="mesite_tlm")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.jobs = max(1, min(arguments.jobs, 4))

    try:
        for path in [arguments.netlist, arguments.cells, arguments.bench] + arguments.models:
            if not path.is_file():
                raise CannotRun(f"{path} does not exist")
        arguments.work.mkdir(parents=True, exist_ok=True)

        cells = read_cells(arguments.cells)
        try:
            netlist = read_netlist(arguments.netlist, arguments.top)
        except (IndexError, ValueError) as error:
            raise CannotRun(f"cannot read {arguments.netlist}: {error!r}")
        unknown_cells = sorted({instance["cell"] for instance in netlist["instances"].values()} - set(cells)
                               - {path.stem for path in arguments.models})
        if unknown_cells:
            raise CannotRun(f"no model for {', '.join(unknown_cells)}")
        print(f"netlist {arguments.netlist}: {len(netlist['instances'])} instances")

        try:
            chains = trace_chains(netlist, cells)
        except ChainError as error:
            print(f"SCAN_SHIFT FAIL chain trace: {error}")
            return 1
        total = sum(len(chain["flops"]) for chain in chains)
        print(f"traced {total} scan flops in {CHAINS} chains")

        netlist_copy = arguments.work / "netlist.v"
        renamed = write_simulation_netlist(netlist, netlist_copy)
        if renamed:
            print(f"note: {len(renamed)} instances share a name with a net and are renamed in the simulation copy "
                  f"({renamed[0]} first)")

        cycles = max(len(chain["flops"]) for chain in chains) + WINDOW
        traces, compile_time, run_time = simulate(arguments, netlist_copy, cycles)
        print(f"{arguments.simulator}: compile {compile_time:.1f} s, {len(traces)} run(s) of {cycles} shift cycles "
              f"{run_time:.1f} s")
        streams = {start: read_trace(trace) for start, trace in traces.items()}
    except CannotRun as error:
        print(f"SCAN_SHIFT FAIL cannot run: {error}")
        return 2

    failed = 0
    for chain, details in enumerate(chains):
        length = len(details["flops"])
        clock = "ts_clk" if chain == 7 else "core_clk"
        parity = "inverted" if details["inversions"] else "true"
        problems = {}
        for start, by_chain in streams.items():
            outputs, inputs = by_chain[chain]
            problem = check_stream(outputs, inputs, length, details["inversions"])
            if problem:
                problems.setdefault(problem, []).append(start)
        if len(streams) > 1:
            problems = {f"from {' and '.join(starts)} flops, {problem}": starts for problem, starts in problems.items()}
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failed += bool(problems)
        print(f"chain {chain} {clock} length {length} inverters {details['inverters']} output {parity} {result}")

    if failed:
        print(f"SCAN_SHIFT FAIL {failed} of {CHAINS} chains")
        return 1
    print("SCAN_SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
