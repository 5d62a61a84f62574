import argparse
import json
import os
import shutil
import subprocess
import sys

# clock port, and the reset input that belongs to its domain
DOMAINS = {"core_clk": "core_rst_n", "hclk": "hresetn"}

# inputs that may select a reset path but never carry one
TEST_CONTROLS = {"test_mode", "scan_en"}

# reset synchronizers, whose stages may be cleared by any reset input. a flop reset through one still
# inherits every input that clears it, and a listed name that matches nothing fails the check
SYNCHRONIZERS = {
    "u_core_rst": "releases core_rst_n on core_clk for the core logic",
    "u_bridge_core_rst": "releases the reset of the bridge's core_clk half",
    "u_bridge_host_rst": "releases the reset of the bridge's hclk half",
}

# clock gate cells, with the pin the clock enters and the pin it leaves
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}

# macros, allowed anywhere but in a reset or clock tree
OPAQUE_PREFIXES = ("RM_IHPSG13_",)

# asynchronous controls of each storage cell type
ASYNC_PORTS = {
    "$adff": ["ARST"],
    "$adffe": ["ARST"],
    "$aldff": ["ALOAD"],
    "$aldffe": ["ALOAD"],
    "$dffsr": ["SET", "CLR"],
    "$dffsre": ["SET", "CLR"],
}
PLAIN_STORAGE = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$memwr_v2", "$meminit", "$meminit_v2", "$memrd_v2"}
UNSUPPORTED_STORAGE = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem_v2", "$memrd", "$memwr", "$mem",
                       "$aldlatch"}
COMBINATIONAL = {
    "$not", "$pos", "$neg", "$buf", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or", "$mux", "$pmux", "$bmux", "$demux",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor",
    "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$bweqx", "$bwmux", "$concat",
    "$slice", "$lut", "$sop", "$tribuf",
}


class TraceError(Exception):
    pass


def bits(count):
    return f"{count} bit" if count == 1 else f"{count} bits"


def elaborate(arguments):
    if shutil.which("yosys") is None:
        print("reset domains: yosys not found")
        sys.exit(2)
    for path in [*arguments.files, *arguments.liberty]:
        if not os.path.isfile(path):
            print(f"reset domains: {path} is missing")
            sys.exit(2)
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(arguments.work, f"{arguments.top}.json")
    log = os.path.join(arguments.work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    commands = [f"read_liberty -lib {path}" for path in arguments.liberty]
    commands += [
        f"read_slang --top {arguments.top} {' '.join(arguments.files)}",
        f"hierarchy -top {arguments.top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-p", "; ".join(commands)], stdout=stream, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0 or not os.path.exists(netlist):
        with open(log) as stream:
            print("".join(stream.readlines()[-30:]), end="")
        print(f"reset domains: yosys failed ({result.returncode}), log {log}")
        sys.exit(2)
    with open(netlist) as stream:
        return json.load(stream)


class Design:
    def __init__(self, netlist, top):
        if top not in netlist["modules"]:
            raise TraceError(f"top module {top} not in the netlist")
        self.modules = netlist["modules"]
        self.module = self.modules[top]
        self.cells = self.module["cells"]
        self.driver = {}
        self.inputs = {}

        # ports
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = (name, index)

        # drivers
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in COMBINATIONAL and kind not in ASYNC_PORTS and kind not in PLAIN_STORAGE:
                if kind in UNSUPPORTED_STORAGE or kind.startswith("$"):
                    raise TraceError(f"cell {name} of type {kind} is not handled")
                if kind in self.modules and not self.modules[kind].get("attributes", {}).get("blackbox"):
                    raise TraceError(f"instance {name} of {kind} was not flattened")
                if kind not in CLOCK_GATES and not kind.startswith(OPAQUE_PREFIXES):
                    raise TraceError(f"instance {name} of {kind} is not a known clock gate or macro")
            directions = cell.get("port_directions")
            if directions is None:
                raise TraceError(f"cell {name} has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if bit in self.driver or bit in self.inputs:
                        raise TraceError(f"net bit {bit} has more than one driver ({name}.{port})")
                    self.driver[bit] = (name, port, index)

        self.storage = {name: cell for name, cell in self.cells.items()
                        if cell["type"] in ASYNC_PORTS or cell["type"] in PLAIN_STORAGE}
        self.clock_memo = {}
        self.source_memo = {}
        self.active = set()

    def bit_name(self, bit):
        for name, net in self.module["netnames"].items():
            if not net.get("hide_name") and bit in net["bits"]:
                return f"{name}[{net['bits'].index(bit)}]" if len(net["bits"]) > 1 else name
        return f"net bit {bit}"

    @staticmethod
    def path(name, cell):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        if not name.startswith("$"):
            return name
        memory = cell.get("parameters", {}).get("MEMID")
        if memory:
            return memory.lstrip("\\")
        raise TraceError(f"storage cell {name} has no register name")

    def async_bits(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        bits = []
        for port in ASYNC_PORTS.get(kind, []):
            bits += cell["connections"][port]
        if kind in ("$aldff", "$aldffe"):
            if any(not isinstance(bit, str) for bit in cell["connections"]["AD"]):
                raise TraceError(f"{self.path(name, cell)} loads a signal asynchronously")
        if kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2):
            reset = cell["connections"]["ARST"]
            if any(bit != "0" for bit in reset):
                bits += reset
        return [bit for bit in bits if not isinstance(bit, str) or bit not in ("0", "1")]

    def clock_of(self, name):
        cell = self.cells[name]
        bits = cell["connections"].get("CLK")
        if not bits or len(bits) != 1:
            raise TraceError(f"{self.path(name, cell)} has no single clock bit")
        return self.trace_clock(bits[0], self.path(name, cell))

    def trace_clock(self, bit, who):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        start = bit
        for _ in range(64):
            if isinstance(bit, str):
                raise TraceError(f"clock of {who} is the constant {bit}")
            if bit in self.inputs:
                port = self.inputs[bit][0]
                if port not in DOMAINS:
                    raise TraceError(f"clock of {who} comes from input {port}, which is not a clock")
                self.clock_memo[start] = port
                return port
            if bit not in self.driver:
                raise TraceError(f"clock of {who} is undriven ({self.bit_name(bit)})")
            cell_name, port, _ = self.driver[bit]
            cell = self.cells[cell_name]
            kind = cell["type"]
            if kind in CLOCK_GATES and port == CLOCK_GATES[kind][1]:
                bit = cell["connections"][CLOCK_GATES[kind][0]][0]
            elif kind in ("$buf", "$pos") and len(cell["connections"]["A"]) == 1:
                bit = cell["connections"]["A"][0]
            else:
                raise TraceError(f"clock of {who} passes through {kind} cell {cell_name}")
        raise TraceError(f"clock of {who} does not end at a port")

    def synchronizer_of(self, path):
        for name in SYNCHRONIZERS:
            if path.startswith(name + "."):
                return name
        return None

    def reset_sources(self, bit, who):
        if isinstance(bit, str):
            if bit in ("0", "1"):
                return frozenset()
            raise TraceError(f"asynchronous reset of {who} sees the constant {bit}")
        if bit in self.source_memo:
            return self.source_memo[bit]
        if bit in self.active:
            raise TraceError(f"asynchronous reset of {who} runs through a combinational loop")
        self.active.add(bit)
        try:
            sources = self.sources_uncached(bit, who)
        finally:
            self.active.discard(bit)
        self.source_memo[bit] = sources
        return sources

    def sources_uncached(self, bit, who):
        if bit in self.inputs:
            port = self.inputs[bit][0]
            if port in TEST_CONTROLS:
                return frozenset([("test", port)])
            if port in DOMAINS.values():
                return frozenset([("reset", port)])
            raise TraceError(f"asynchronous reset of {who} depends on input {port}")
        if bit not in self.driver:
            raise TraceError(f"asynchronous reset of {who} is undriven ({self.bit_name(bit)})")
        cell_name, port, _ = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind in COMBINATIONAL:
            sources = set()
            for input_port, bits in cell["connections"].items():
                if cell["port_directions"][input_port] == "input":
                    for input_bit in bits:
                        sources |= self.reset_sources(input_bit, who)
            return frozenset(sources)
        if kind in ASYNC_PORTS or kind in PLAIN_STORAGE:
            path = self.path(cell_name, cell)
            synchronizer = self.synchronizer_of(path)
            if synchronizer is None:
                raise TraceError(f"asynchronous reset of {who} is driven by flop {path}, "
                                 f"which is not a listed reset synchronizer")
            sources = {("synchronizer", synchronizer, self.clock_of(cell_name))}
            for control in self.async_bits(cell_name):
                sources |= self.reset_sources(control, path)
            return frozenset(sources)
        raise TraceError(f"asynchronous reset of {who} comes out of {kind} {cell_name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    netlist = elaborate(arguments)
    try:
        design = Design(netlist, arguments.top)
        flops = []
        for name, cell in sorted(design.storage.items()):
            controls = design.async_bits(name)
            if not controls:
                continue
            path = design.path(name, cell)
            width = int(cell["parameters"].get("WIDTH", "1"), 2)
            domain = design.clock_of(name)
            sources = set()
            for control in controls:
                sources |= design.reset_sources(control, path)
            if not any(source[0] == "reset" for source in sources):
                raise TraceError(f"asynchronous reset of {path} comes from no reset input")
            flops.append((path, width, domain, sources))
    except TraceError as error:
        print(f"reset domains: cannot trace: {error}")
        sys.exit(2)

    # listed synchronizers
    errors = []
    matched = {name: [] for name in SYNCHRONIZERS}
    for path, width, domain, sources in flops:
        synchronizer = design.synchronizer_of(path)
        if synchronizer is not None:
            matched[synchronizer].append((path, width, domain, sources))
    for name, reason in SYNCHRONIZERS.items():
        members = matched[name]
        if not members:
            errors.append(f"listed synchronizer {name} matches no flop with an asynchronous reset")
            continue
        domains = {domain for _, _, domain, _ in members}
        if len(domains) != 1:
            errors.append(f"listed synchronizer {name} has flops on {', '.join(sorted(domains))}")
            continue
        inputs = sorted({source[1] for _, _, _, sources in members for source in sources if source[0] == "reset"})
        print(f"synchronizer {name}: {bits(sum(width for _, width, _, _ in members))} on {domains.pop()}, "
              f"cleared by {', '.join(inputs)} ({reason})")

    # domain rule
    violations = []
    counts = {domain: [0, 0] for domain in DOMAINS}
    for path, width, domain, sources in flops:
        counts[domain][0] += 1
        counts[domain][1] += width
        if design.synchronizer_of(path) is not None:
            continue
        foreign = []
        for source in sorted(sources):
            if source[0] == "reset" and DOMAINS[domain] != source[1]:
                foreign.append(f"reset input {source[1]}")
            elif source[0] == "synchronizer" and source[2] != domain:
                foreign.append(f"synchronizer {source[1]} on {source[2]}")
        if foreign:
            violations.append((path, width, domain, foreign))

    for domain, (cells, width_sum) in counts.items():
        own = sorted({source[1] for path, _, flop_domain, sources in flops if flop_domain == domain
                      for source in sources if source[0] != "test"})
        print(f"{domain}: {cells} registers, {bits(width_sum)} with an asynchronous reset, "
              f"sources {', '.join(own) if own else 'none'}")
    print(f"checked {len(flops)} registers ({bits(sum(width for _, width, _, _ in flops))}), "
          f"{sum(len(members) for members in matched.values())} of them in the {len(SYNCHRONIZERS)} listed synchronizers")

    for path, width, domain, foreign in violations:
        print(f"violation: {path} ({bits(width)}, {domain}) is reset through {', '.join(foreign)}")
    for error in errors:
        print(f"reset domains: {error}")
    if errors:
        print("reset domains FAIL")
        sys.exit(2)
    if violations:
        print(f"reset domains FAIL: {len(violations)} registers "
              f"({bits(sum(width for _, width, _, _ in violations))}) reset from the other domain")
        sys.exit(1)
    print("reset domains PASS")


if __name__ == "__main__":
    main()
