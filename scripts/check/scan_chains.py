# Scan chain trace and shift check

import argparse
import random
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PARTITION_CHAINS = 40
PATTERN_BITS = 40

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;:.=#])"
)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    """Reads the structural Verilog that OpenROAD and Yosys write."""

    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0
        self.modules = {}

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self):
        item = self.peek()
        self.index += 1
        return item

    def expect(self, value):
        kind, token = self.take()
        if token != value:
            raise NetlistError(f"expected '{value}', found '{token}' at token {self.index}")

    def skip_statement(self):
        while self.peek()[1] not in (";", None):
            self.take()
        self.take()

    def parse(self):
        while self.peek()[0] is not None:
            kind, token = self.take()
            if token == "module":
                self.parse_module()
        return self.modules

    def parse_range(self):
        self.expect("[")
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def parse_module(self):
        module = Module(self.take()[1])
        self.skip_statement()
        while True:
            kind, token = self.peek()
            if token is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                bits = None
                if self.peek()[1] == "[":
                    bits = self.parse_range()
                while True:
                    name = self.take()[1]
                    if bits is not None:
                        module.ranges[name] = bits
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                    separator = self.take()[1]
                    if separator == ";":
                        break
            elif token == "assign":
                self.take()
                left = self.parse_expression(module)
                self.expect("=")
                right = self.parse_expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                self.parse_instance(module)
            else:
                self.skip_statement()
        self.modules[module.name] = module

    def parse_instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.parse_expression(module)
            self.expect(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        module.instances.append((cell, name, pins))

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()[1]
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def parse_expression(self, module):
        kind, token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
        if kind == "constant":
            width, _, value = token.partition("'")
            digits = value.lstrip("sS")[1:].replace("_", "")
            count = int(width) if width else len(digits)
            return [f"const:{token}"] * count
        if kind in ("name", "escaped"):
            if kind == "name" and self.peek()[1] == "[":
                self.take()
                msb = int(self.take()[1])
                lsb = msb
                if self.peek()[1] == ":":
                    self.take()
                    lsb = int(self.take()[1])
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            if token in module.ranges:
                msb, lsb = module.ranges[token]
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [token]
        raise NetlistError(f"{module.name}: unexpected '{token}' in an expression")


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).parse()


def pin_bits(module, pin, bits, block):
    """Names each bit of an instance pin, most significant first for a bus of a macro."""
    if block is not None and pin in block.ranges:
        msb, lsb = block.ranges[pin]
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
        if len(names) != len(bits):
            raise NetlistError(f"{module.name}: pin {pin} has {len(bits)} bits, not {len(names)}")
        return list(zip(names, bits))
    if len(bits) > 1:
        return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
    return [(pin, bit) for bit in bits]


class Design:
    """One module with its net drivers, its scan flops and the chains of blocks inside it."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.instances = {}
        self.flops = []
        self.plain_flops = []
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.drivers[bit] = ("port", bit, None)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right, None)
        for cell, name, pins in module.instances:
            block = blocks.get(cell)
            connections = {}
            for pin, bits in pins.items():
                for pin_name, net in pin_bits(module, pin, bits, block.module if block else None):
                    connections[pin_name] = net
            self.instances[name] = (cell, connections)
            if cell.startswith("SDF"):
                self.flops.append(name)
            elif re.match(r"(DFF|DHL|DLL)", cell):
                self.plain_flops.append(name)
            for pin_name, net in connections.items():
                if block is not None:
                    base = pin_name.split("[")[0]
                    output = block.module.ports.get(base) == "output"
                else:
                    output = pin_name in OUTPUT_PINS or pin_name.startswith("rd_out")
                if output and not net.startswith("const:"):
                    self.drivers[net] = ("cell", name, pin_name)

    def port_bits(self, name):
        if name in self.module.ranges:
            msb, lsb = self.module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def from_port(self, net, port):
        """Tells whether a net is the port itself or is driven from it through buffers only."""
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return False
            kind, name, pin = driver
            if kind == "port":
                return name == port
            if kind == "assign":
                net = name
                continue
            cell, connections = self.instances[name]
            if not (cell.startswith(("BUF", "HB")) and pin == "Y"):
                return False
            net = connections.get("A", "")
        return False

    def trace(self, chain, visited):
        """Walks chain k back from scan_out[k]; returns flops, inversion parity and blocks passed."""
        net = f"scan_out[{chain}]"
        if net not in self.port_bits("scan_out"):
            raise NetlistError(f"no port {net}")
        length = 0
        parity = 0
        passed = []
        for _ in range(100000):
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"net {net} has no driver after {length} flops")
            kind, name, pin = driver
            if kind == "port":
                if name != f"scan_in[{chain}]":
                    raise NetlistError(f"reaches port {name} after {length} flops")
                return length, parity, passed
            if kind == "assign":
                if name.startswith("const:"):
                    raise NetlistError(f"tied to {name[6:]} after {length} flops")
                net = name
                continue
            cell, connections = self.instances[name]
            if cell in self.blocks:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise NetlistError(f"driven by {name}/{pin} after {length} flops")
                inner = int(match.group(1))
                if self.blocks[cell].chains.get(inner) is None:
                    raise NetlistError(f"passes the failed chain {inner} of {name}")
                inner_length, inner_parity = self.blocks[cell].chains[inner]
                length += inner_length
                parity ^= inner_parity
                passed.append(f"{name}/{inner}")
                net = connections.get(f"scan_in[{inner}]", "")
                continue
            if cell.startswith("SDF") and pin == "QN":
                if name in visited:
                    raise NetlistError(f"{name} is already in chain {visited[name]}")
                visited[name] = chain
                length += 1
                parity ^= 1
                net = connections.get("SI", "")
                if net == connections.get("QN"):
                    raise NetlistError(f"SI of {name} is tied to its own QN")
                if not net:
                    raise NetlistError(f"SI of {name} is open")
                continue
            if cell.startswith(("BUF", "HB")) and pin == "Y":
                net = connections.get("A", "")
                continue
            if cell.startswith("INV") and pin == "Y":
                parity ^= 1
                net = connections.get("A", "")
                continue
            if cell.startswith("AND2") and pin == "Y":
                # A scan output gated with test_mode passes its chain in shift, where test_mode is 1
                inputs = [connections.get("A", ""), connections.get("B", "")]
                enables = [self.from_port(bit, "test_mode") for bit in inputs]
                if enables.count(True) == 1:
                    net = inputs[enables.index(False)]
                    continue
            raise NetlistError(f"driven by {cell} {name}/{pin} after {length} flops")
        raise NetlistError("loops")


class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


def read_report(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:4] != ["chain", "scan_in", "scan_out", "flops"]:
            raise NetlistError(f"{path}: unknown header")
        for line in handle:
            fields = line.split()
            lengths[int(fields[0])] = int(fields[3])
    return lengths


def trace_command(arguments):
    failures = 0
    rows = []
    modules = read_netlist(arguments.partition)
    if "vrf_simd" not in modules:
        raise NetlistError(f"{arguments.partition} holds no module vrf_simd")
    partition = Design(modules["vrf_simd"], {})
    reported = read_report(arguments.report) if arguments.report else {}
    chains = {}
    visited = {}
    for chain in range(PARTITION_CHAINS):
        try:
            length, parity, _ = partition.trace(chain, visited)
            chains[chain] = (length, parity)
            if reported and reported.get(chain) != length:
                raise NetlistError(f"{length} flops, the stitch report gives {reported.get(chain)}")
            rows.append((chain, length, parity, "vrf_simd", "-"))
        except NetlistError as error:
            print(f"scan trace: vrf_simd chain {chain}: FAIL {error}")
            chains[chain] = None
            rows.append((chain, -1, 0, "vrf_simd", "-"))
            failures += 1
    left_out = [name for name in partition.flops if name not in visited] + partition.plain_flops
    print(f"scan trace: vrf_simd {len(partition.flops)} scan flops, {len(visited)} in chains, "
          f"{len(partition.plain_flops)} without scan")
    if left_out:
        print(f"scan trace: vrf_simd FAIL {len(left_out)} flops in no chain, e.g. {left_out[:3]}")
        failures += 1

    if arguments.top:
        top_modules = read_netlist(arguments.top)
        if "vrf_top" not in top_modules:
            raise NetlistError(f"{arguments.top} holds no module vrf_top")
        top = Design(top_modules["vrf_top"], {"vrf_simd": Block(modules["vrf_simd"], chains)})
        rows = []
        visited = {}
        chain_count = len(top.port_bits("scan_out"))
        for chain in range(chain_count):
            try:
                length, parity, passed = top.trace(chain, visited)
                rows.append((chain, length, parity, "vrf_top", ",".join(passed) or "-"))
            except NetlistError as error:
                print(f"scan trace: vrf_top chain {chain}: FAIL {error}")
                rows.append((chain, -1, 0, "vrf_top", "-"))
                failures += 1
        left_out = [name for name in top.flops if name not in visited] + top.plain_flops
        print(f"scan trace: vrf_top {len(top.flops)} scan flops, {len(visited)} in chains, "
              f"{len(top.plain_flops)} without scan")
        if left_out:
            print(f"scan trace: vrf_top FAIL {len(left_out)} flops in no chain, e.g. {left_out[:3]}")
            failures += 1

    with open(arguments.out, "w") as handle:
        handle.write("chain flops inversion level blocks\n")
        for row in rows:
            handle.write(" ".join(str(field) for field in row) + "\n")
    traced = [row for row in rows if row[1] >= 0]
    if not traced:
        print("scan trace: no chains found")
        return 1
    print(f"scan trace: {len(traced)} of {len(rows)} chains traced, "
          f"lengths {min(row[1] for row in traced)} to {max(row[1] for row in traced)}")
    return 0 if failures == 0 else 2


def read_chains(path):
    rows = []
    with open(path) as handle:
        handle.readline()
        for line in handle:
            chain, length, parity, level, blocks = line.split()
            rows.append((int(chain), int(length), int(parity), blocks))
    return rows


def pattern_command(arguments):
    rows = read_chains(arguments.chains)
    longest = max(row[1] for row in rows)
    cycles = longest + PATTERN_BITS + 8
    generator = random.Random(arguments.seed)
    heads = []
    for _ in rows:
        bits = [generator.randrange(2) for _ in range(PATTERN_BITS)]
        bits[0] = 1
        heads.append(bits)
    with open(arguments.out, "w") as handle:
        for cycle in range(cycles):
            word = "".join(str(heads[chain][cycle]) if cycle < PATTERN_BITS else "0"
                           for chain in reversed(range(len(rows))))
            handle.write(word + "\n")
    print(cycles)
    return 0


def compare_command(arguments):
    rows = read_chains(arguments.chains)
    with open(arguments.pattern) as handle:
        pattern = [line.strip() for line in handle if line.strip()]
    with open(arguments.samples) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    width = len(rows)
    if len(samples) != len(pattern):
        print(f"scan shift: {len(samples)} samples for {len(pattern)} clocks")
        return 1
    if any(len(word) != width for word in pattern + samples):
        print(f"scan shift: a pattern or sample word is not {width} bits wide")
        return 1
    groups = {}
    passed = 0
    failed = 0
    for chain, length, parity, blocks in rows:
        given = [int(word[width - 1 - chain]) for word in pattern]
        seen = [word[width - 1 - chain].lower() for word in samples]
        problem = ""
        if length < 0:
            problem = "not traced in the netlist"
        else:
            for clock in range(1, len(samples) + 1):
                value = seen[clock - 1]
                if clock < length:
                    expected = "x"
                else:
                    expected = str(given[clock - length] ^ parity)
                if value != expected:
                    problem = f"clock {clock}: scan_out is {value}, expected {expected}"
                    break
        if problem:
            observed = observed_delay(given, seen)
            shape = f"{length} flops" if length >= 0 else "untraced"
            if blocks != "-":
                shape += f" through {blocks}"
            print(f"scan shift: chain {chain} ({shape}) FAIL {problem}; {observed}")
            failed += 1
        else:
            passed += 1
        group = chain_group(chain, width)
        counts = groups.setdefault(group, [0, 0, []])
        counts[0 if not problem else 1] += 1
        if length >= 0:
            counts[2].append(length)
    for group, (good, bad, lengths) in groups.items():
        span = f"{min(lengths)} to {max(lengths)} flops" if lengths else "no lengths"
        print(f"scan shift: {group}: {good} passed, {bad} failed, {span}")
    print(f"scan shift: {passed} chains passed, {failed} failed")
    return 0 if failed == 0 else 1


def chain_group(chain, width):
    if width == PARTITION_CHAINS:
        return "vrf_simd chains 0 to 39"
    if chain < 4 * PARTITION_CHAINS:
        first = chain // PARTITION_CHAINS * PARTITION_CHAINS
        return f"u_simd{chain // PARTITION_CHAINS} chains {first} to {first + PARTITION_CHAINS - 1}"
    return f"top chains {4 * PARTITION_CHAINS} to {width - 1}"


def observed_delay(given, seen):
    """Names the delay and inversion at which the pattern did arrive, if any."""
    for delay in range(1, len(seen) - PATTERN_BITS + 1):
        for parity in (0, 1):
            if all(seen[delay + index - 1] == str(given[index] ^ parity)
                   for index in range(PATTERN_BITS)):
                inversion = "inverted" if parity else "true"
                return f"the pattern arrived {inversion} after {delay} clocks"
    return "the pattern never arrived"


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift check")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--partition", required=True)
    trace.add_argument("--report")
    trace.add_argument("--top")
    trace.add_argument("--out", required=True)
    pattern = commands.add_parser("pattern")
    pattern.add_argument("--chains", required=True)
    pattern.add_argument("--seed", type=int, default=7)
    pattern.add_argument("--out", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--chains", required=True)
    compare.add_argument("--pattern", required=True)
    compare.add_argument("--samples", required=True)
    arguments = parser.parse_args()
    handler = {"trace": trace_command, "pattern": pattern_command, "compare": compare_command}
    try:
        return handler[arguments.command](arguments)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan {arguments.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
