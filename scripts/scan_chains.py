#!/usr/bin/env python3

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
MODULE = re.compile(r"^module\s+(\w+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

PARTITIONS = [("u_thread0", "exu_thread", 0), ("u_thread1", "exu_thread", 2), ("u_thread2", "exu_thread", 4),
              ("u_thread3", "exu_thread", 6), ("u_exec", "exu_exec", 8)]

# every state cell of the kit's sequential library starts with one of these
KIT_STATE = r"(DFF|DHL|DLL|SDF|ICG)"

class TraceError(Exception):
    pass


# nets of a connection, msb first
def bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip() for net in connection[1:-1].split(",")]
    return [connection]


def is_buffer(cell):
    return re.match(r"(BUF|HB|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            raise TraceError(f"{path}: expected one module, found {len(modules)}")
        self.name = modules[0]
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, instance, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {pin: connection for pin, connection in PIN.findall(body)}
            self.cells[instance] = (cell, pins)
            for pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                if pin in pins:
                    self.driver[pins[pin].strip()] = (instance, pin)
        if not self.cells:
            raise TraceError(f"{path}: no cell instances read")

    def of_type(self, pattern):
        return sorted(name for name, (cell, _) in self.cells.items() if re.match(pattern, cell))

    # back through buffers and inverters
    def source(self, net):
        seen = 0
        while True:
            seen += 1
            if seen > 64:
                raise TraceError(f"{self.name}: buffer loop at {net}")
            if net.startswith("1'b"):
                return ("tie", net)
            if net not in self.driver:
                return ("port", net)
            instance, pin = self.driver[net]
            cell, pins = self.cells[instance]
            if pin == "QN" and cell.startswith("SDF"):
                return ("flop", instance)
            if cell.startswith("TIE"):
                return ("tie", instance)
            if is_buffer(cell) or is_inverter(cell):
                net = pins["A"].strip()
                continue
            raise TraceError(f"{self.name}: scan path through {cell} {instance}")


# both chains of a level, and the tied flops
def trace(netlist, first):
    flops = netlist.of_type(r"SDF")
    following = {}
    tied = []
    for flop in flops:
        kind, name = netlist.source(netlist.cells[flop][1]["SI"].strip())
        if kind == "tie":
            tied.append(flop)
            continue
        if name in following:
            raise TraceError(f"{netlist.name}: {name} feeds both {following[name]} and {flop}")
        following[name] = flop
    result = []
    on_chain = set()
    for chain in (first, first + 1):
        start = f"scan_in[{chain}]"
        if start not in following:
            raise TraceError(f"{netlist.name}: nothing is shifted from {start}")
        order = []
        flop = following[start]
        while flop is not None:
            if flop in on_chain:
                raise TraceError(f"{netlist.name}: chain {chain} runs into {flop} twice")
            on_chain.add(flop)
            order.append(flop)
            flop = following.get(flop)
        kind, last = netlist.source(f"scan_out[{chain}]")
        if kind != "flop" or last != order[-1]:
            raise TraceError(f"{netlist.name}: scan_out[{chain}] is not fed by the chain's last flop {order[-1]}")
        result.append(order)
    stray = [flop for flop in flops if flop not in on_chain and flop not in tied]
    if stray:
        raise TraceError(f"{netlist.name}: {len(stray)} scan flops on no chain and not tied, such as {stray[0]}")
    return result, tied


# partition chains to the top's ports
def check_partition_links(top):
    for instance, module, first in PARTITIONS:
        if instance not in top.cells or top.cells[instance][0] != module:
            raise TraceError(f"exu_top: no {module} instance {instance}")
        pins = top.cells[instance][1]
        inputs = list(reversed(bits(pins["scan_in"])))
        outputs = list(reversed(bits(pins["scan_out"])))
        for chain in range(2):
            kind, name = top.source(inputs[chain])
            if (kind, name) != ("port", f"scan_in[{first + chain}]"):
                raise TraceError(f"exu_top: {instance}.scan_in[{chain}] comes from {kind} {name}")
            kind, name = top.source(f"scan_out[{first + chain}]")
            if kind != "port" or name != outputs[chain]:
                raise TraceError(f"exu_top: scan_out[{first + chain}] is not fed by {instance}.scan_out[{chain}]")


def reference(path, instance, signal):
    name = instance + " " if instance.startswith("\\") else instance
    return f"{path}.{name}.{signal}"


USAGE = "usage: scan_chains.py BENCH PROBE exu_thread|exu_exec NETLIST | exu_top TOP THREAD EXEC | rtl"


def levels_of(bench, level, paths):
    if level == "rtl" and not paths:
        return []
    if level in ("exu_thread", "exu_exec") and len(paths) == 1:
        netlist = Netlist(paths[0])
        if netlist.name != level:
            raise TraceError(f"{paths[0]} holds {netlist.name}, not {level}")
        return [(f"{bench}.dut", netlist, 0)]
    if level == "exu_top" and len(paths) == 3:
        top, thread, execution = (Netlist(path) for path in paths)
        if (top.name, thread.name, execution.name) != ("exu_top", "exu_thread", "exu_exec"):
            raise TraceError("the netlists are not exu_top, exu_thread and exu_exec in that order")
        check_partition_links(top)
        levels = [(f"{bench}.dut.{instance}", thread if module == "exu_thread" else execution, first)
                  for instance, module, first in PARTITIONS]
        return levels + [(f"{bench}.dut", top, 10)]
    sys.exit(USAGE)


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    bench, probe_path, level = sys.argv[1:4]
    divider_enable = "1'bx"
    chain_flops = []
    spare_flops = []
    gates = []
    macros = []
    lengths = []
    traced = {}
    try:
        for path, netlist, first in levels_of(bench, level, sys.argv[4:]):
            if netlist.name not in traced:
                traced[netlist.name] = trace(netlist, 10 if netlist.name == "exu_top" else 0)
            chains, tied = traced[netlist.name]
            for offset, order in enumerate(chains):
                lengths.append((first + offset, len(order)))
                chain_flops += [reference(path, flop, "QN") for flop in order]
            spare_flops += [reference(path, flop, "QN") for flop in tied]
            gates += [reference(path, gate, "int_fwire_IQ") for gate in netlist.of_type(r"ICG")]
            macros += [reference(path, macro, "memory") for macro in netlist.of_type(r"fakeregfile")]
            if netlist.name == "exu_top":
                flop = [name for name in netlist.of_type(r"SDF") if name.startswith("\\u_clock_reset.div_en")]
                if len(flop) != 1:
                    raise TraceError("exu_top: no single div_en register in u_clock_reset")
                divider_enable = "!" + reference(path, flop[0], "QN")
            known = set(netlist.of_type(r"(SDFH|ICG|fakeregfile_32x46$|exu_thread$|exu_exec$)"))
            other = [name for name in netlist.of_type(KIT_STATE) if name not in known]
            other += [name for name, (cell, _) in netlist.cells.items()
                      if not re.search(r"_ASAP7_75t_S?L$", cell) and name not in known]
            if other:
                raise TraceError(f"{netlist.name}: {len(other)} cells of a kind not traced, such as {other[0]}")
    except (OSError, KeyError, TraceError) as error:
        sys.exit(f"scan chains: {error}")

    for chain, length in lengths:
        print(f"scan chains: chain {chain}: {length} flops")
    if lengths:
        print(f"scan chains: {len(chain_flops)} flops on chains, {len(spare_flops)} spare flops with SI tied, "
              f"{len(gates)} clock-gate latches, {len(macros)} SRAM arrays, no lock-up latch or other state cell")

    with open(probe_path, "w") as probe:
        probe.write("// written by scripts/scan_chains.py for one run\n")
        probe.write("module exu_reset_probe;\n\n")
        probe.write(f"  localparam int CHAINS = {len(lengths)};\n\n")
        probe.write("  function automatic int chain_length(int chain);\n    case (chain)\n")
        for chain, length in lengths:
            probe.write(f"      {chain}: return {length};\n")
        probe.write("      default: return 0;\n    endcase\n  endfunction\n\n")
        for function, signals in (("chain_flops", chain_flops), ("spare_flops", spare_flops),
                                  ("gate_latches", gates)):
            probe.write(f"  function automatic void {function}(output int total, output int low, output int high);\n")
            probe.write(f"    total = {len(signals)};\n    low = 0;\n    high = 0;\n")
            for signal in signals:
                probe.write(f"    if ({signal} === 1'b0) low++;\n    else if ({signal} === 1'b1) high++;\n")
            probe.write("  endfunction\n\n")
        probe.write("  function automatic void sram_words(output int total, output int unknown);\n")
        probe.write(f"    total = {32 * len(macros)};\n    unknown = 0;\n")
        for signal in macros:
            probe.write(f"    for (int word = 0; word < 32; word++) if ($isunknown({signal}[word])) unknown++;\n")
        probe.write("  endfunction\n\n")
        probe.write(f"  function automatic logic divider_enable();\n    return {divider_enable};\n  endfunction\n\n")
        probe.write("  function automatic string first_unknown_flop();\n")
        for signal in chain_flops:
            text = signal.replace("\\", "\\\\")
            probe.write(f"    if ($isunknown({signal})) return \"{text}\";\n")
        probe.write("    return \"\";\n  endfunction\n\nendmodule\n")


if __name__ == "__main__":
    main()
