import argparse
import glob
import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CHAINS = 16

# Cells that pass the scan data on unchanged or inverted
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_PORTS = ("clk_core", "clk_lane", "clk_ring")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


class TraceError(Exception):
    pass


def pin_directions(model_files):
    """Output pins of every module in the cell and memory models, keyed by module name."""
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for declared in re.findall(r"\boutput\b(.*?)(?=\binput\b|\binout\b|\boutput\b|;|\))", body, re.S):
                declared = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declared)
                pins.update(p for p in re.split(r"[\s,]+", declared) if p)
            outputs[name] = pins
    return outputs


def read_netlist(path):
    """Instances of the top module as (cell, name, {pin: net})."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    top = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if top is None:
        raise TraceError("no module in %s" % path)
    body = top.group(3)
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            raise TraceError("assign statement in the netlist, which the trace does not follow: %s" % statement[:80])
        match = INSTANCE.match(statement)
        if match is None:
            raise TraceError("unparsed netlist statement: %s" % statement[:120])
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net:
                pins[pin] = net.strip()
        instances.append((cell, name.strip(), pins))
    return top.group(1), instances


def trace(netlist, model_files):
    top, instances = read_netlist(netlist)
    outputs = pin_directions(model_files)
    driver = {}
    for index, (cell, name, pins) in enumerate(instances):
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if base not in outputs and cell not in outputs:
            raise TraceError("no model gives the pins of cell %s (instance %s)" % (cell, name))
        for pin, net in pins.items():
            if pin in outputs.get(base, outputs.get(cell, set())):
                if net in driver:
                    raise TraceError("net %s has two drivers" % net)
                driver[net] = (index, pin)

    # Follow a net back through buffers and inverters to a scan flop's QN or a scan input port
    def source(net, what):
        inversions = 0
        seen = set()
        while True:
            port = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if port:
                return ("port", int(port.group(1))), inversions
            if net in seen or net not in driver:
                raise TraceError("%s: net %s has no driver on the way back" % (what, net))
            seen.add(net)
            index, pin = driver[net]
            cell, name, pins = instances[index]
            if SCAN_FLOP.match(cell) and pin == "QN":
                return ("flop", index), inversions
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = pins["A"]
                continue
            raise TraceError("%s: net %s is driven by %s (%s), not by a buffer, an inverter or a scan flop"
                             % (what, net, name, cell))

    # Follow a clock pin back through the tree's buffers, inverters and gates to a clock port
    def clock_root(net, what):
        seen = set()
        while net not in CLOCK_PORTS:
            if net in seen or net not in driver:
                raise TraceError("%s: clock net %s does not lead back to a clock port" % (what, net))
            seen.add(net)
            index, pin = driver[net]
            cell, name, pins = instances[index]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                raise TraceError("%s: clock net %s is driven by %s (%s)" % (what, net, name, cell))
        return net

    flops = [i for i, (cell, _, _) in enumerate(instances) if SCAN_FLOP.match(cell)]
    previous = {}
    for index in flops:
        cell, name, pins = instances[index]
        if "SI" not in pins:
            raise TraceError("scan flop %s has no SI connection" % name)
        previous[index] = source(pins["SI"], "SI of %s" % name)

    chains = []
    used = set()
    for chain in range(CHAINS):
        out_net = "scan_out[%d]" % chain
        tail, inversions = source(out_net, out_net)
        if tail[0] != "flop":
            raise TraceError("%s is wired straight to a scan input, with no flop" % out_net)
        length = 0
        node = tail
        members = []
        while node[0] == "flop":
            if node[1] in used:
                raise TraceError("chain %d reaches flop %s, which is already on a chain" % (chain, instances[node[1]][1]))
            used.add(node[1])
            members.append(node[1])
            length += 1
            node, extra = previous[node[1]]
            inversions += extra + 1
        if node[1] != chain:
            raise TraceError("scan_out[%d] traces back to scan_in[%d]" % (chain, node[1]))
        members.reverse()
        domains = sorted({clock_root(instances[i][2].get("CLK", ""), "CLK of %s" % instances[i][1]) for i in members})
        if len(domains) != 1:
            raise TraceError("chain %d holds flops of %s" % (chain, " and ".join(domains)))
        chains.append({
            "chain": chain,
            "length": length,
            "inversion": inversions % 2,
            "first": instances[members[0]][1],
            "middle": instances[members[length // 2]][1],
            "last": instances[members[-1]][1],
            "clock": domains[0],
        })
    unchained = [instances[i][1] for i in flops if i not in used]
    if unchained:
        raise TraceError("%d scan flops are on no chain, %s among them" % (len(unchained), unchained[0]))
    return top, len(flops), chains


# The scan flops get a clock-to-output delay on top of the kit's function. Every other cell keeps the
# kit's zero delay, so the whole clock tree switches at the edge's own time and no flop can see its
# neighbour's new value in the same edge, however deep its leaf of the tree.
SCAN_FLOP_DELAY_NS = 0.02


def write_cell_models(netlist, kit_files, path):
    """Models of every kit cell in the netlist under its own name, from the kit's models."""
    modules = {}
    primitives = {}
    for kit_file in kit_files:
        text = Path(kit_file).read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?^\s*endmodule)", text, re.S | re.M):
            modules.setdefault(name, "module " + name + body)
        for name, body in re.findall(r"^\s*primitive\s+(\w+)(.*?^\s*endprimitive)", text, re.S | re.M):
            primitives.setdefault(name, "primitive " + name + body)
    _, instances = read_netlist(netlist)
    cells = sorted({cell for cell, _, _ in instances})
    parts = ["`timescale 1ns/1ps", ""]
    parts += list(primitives.values())
    for cell in cells:
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if base not in modules:
            continue
        text = re.sub(r"^module\s+\w+", "module " + cell, modules[base])
        if SCAN_FLOP.match(cell):
            parts.append("`celldefine")
            parts.append(re.sub(r"^module\s+\w+", "module " + cell + "_kit", text))
            parts.append("`endcelldefine")
            parts.append("module %s (QN, D, SE, SI, CLK);\n  output QN;\n  input D, SE, SI, CLK;\n  wire q;\n\n"
                         "  %s_kit u_cell (.QN(q), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                         "  assign #%g QN = q;\nendmodule" % (cell, cell, SCAN_FLOP_DELAY_NS))
        else:
            parts.append("`celldefine")
            parts.append(text)
            parts.append("`endcelldefine")
    Path(path).write_text("\n\n".join(parts) + "\n")


def write_cut_netlist(netlist, chains, chain, path):
    """A copy of the netlist in which the middle flop of one chain takes its SI from a constant."""
    text = Path(netlist).read_text()
    middle = chains[chain]["middle"]
    start = text.find(" " + middle + " ")
    if start < 0:
        raise TraceError("flop %s not found in the netlist text" % middle)
    end = text.find(";", start)
    statement = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", text[start:end])
    Path(path).write_text(text[:start] + statement + text[end:])
    return middle


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist through SI and QN.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--cells", help="write the kit's models of the netlist's cells here")
    parser.add_argument("--cut", nargs=2, metavar=("CHAIN", "NETLIST"),
                        help="write a copy of the netlist with one chain cut in its middle")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_files = sorted(glob.glob(flow_home + "/platforms/asap7/verilog/stdcell/*.v"))
    memory_files = sorted(glob.glob(str(REPOSITORY / "tb" / "models" / "*.sv")))
    if not kit_files or not memory_files:
        print("scan chains: FAIL, no cell models in %s or no memory models in tb/models" % flow_home)
        return 1
    try:
        top, flop_count, chains = trace(arguments.netlist, kit_files + memory_files)
        if arguments.cells:
            write_cell_models(arguments.netlist, kit_files, arguments.cells)
        if arguments.cut:
            middle = write_cut_netlist(arguments.netlist, chains, int(arguments.cut[0]), arguments.cut[1])
            print("chain %s cut at %s in %s" % (arguments.cut[0], middle, arguments.cut[1]))
    except (TraceError, OSError, KeyError, IndexError, ValueError) as error:
        print("scan chains: FAIL, %s" % error)
        return 1

    lines = ["%d %d %d" % (c["chain"], c["length"], c["inversion"]) for c in chains]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("%s: %d scan flops on %d chains" % (top, flop_count, len(chains)))
    print("chain clock     length inversion first last")
    for c in chains:
        print("%5d %-9s %6d %9d %s %s" % (c["chain"], c["clock"], c["length"], c["inversion"], c["first"], c["last"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
