#!/usr/bin/env python3
# Netlist and SDF for the timed link reset simulation

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
HEADER = re.compile(r"^module\s+(\w+)\s*\((.*?)\);", re.S | re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def report(text):
    print(f"prepare: {text}")


def plain_name(name, taken):
    result = re.sub(r"[^A-Za-z0-9_]", "_", name)
    if result[0].isdigit():
        result = "_" + result
    base = result
    count = 0
    while result in taken:
        count += 1
        result = f"{base}_{count}"
    taken.add(result)
    return result


def net_key(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def net_text(key):
    # Write a net as Verilog: plain when it can be, else escaped
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", key):
        return key
    return "\\" + key + " "


def read_outputs(models):
    outputs = defaultdict(set)
    for path in models:
        module = None
        for line in open(path):
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
            match = re.match(r"^\s*output\s+(\[[^]]*\]\s*)?([\w\s,]+);", line)
            if match and module:
                for port in match.group(2).split(","):
                    outputs[module].add(port.strip())
    return outputs


def sdf_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_sdf_path(path):
    # The pin follows the last divider that is not escaped
    for index in range(len(path) - 1, 0, -1):
        if path[index] == "." and path[index - 1] != "\\":
            return path[:index], path[index + 1:]
    return None, path


def sdf_delays(text):
    pairs = re.findall(r"\(([-0-9.]*)::([-0-9.]*)\)|\(\)", text)
    return [float(high) if high else None for _, high in pairs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf")
    parser.add_argument("--locations")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf")
    parser.add_argument("--out-probes", required=True)
    args = parser.parse_args()

    # Read the flat netlist
    text = open(args.netlist).read()
    header = HEADER.search(text)
    top = header.group(1)
    body_start = header.end()
    body_end = text.rindex("endmodule")
    body = text[body_start:body_end]
    ports = {match.group(3): (match.group(1), match.group(2)) for match in PORT.finditer(body)}
    assigns = [(match.group(1), match.group(2)) for match in ASSIGN.finditer(body)]
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        if cell in KEYWORDS:
            continue
        connections = []
        found = PIN.findall(pins)
        if len(found) != len(re.findall(r"(?:^|[\s,])\.\w+\(", pins)):
            report(f"cannot read every pin of {name}")
            return 1
        for pin, net in found:
            # Take a bus pin bit by bit, most significant bit first as the concatenation gives it
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for position, bit in enumerate(bits):
                    connections.append((f"{pin}[{len(bits) - 1 - position}]", net_key(bit)))
            else:
                connections.append((pin, net_key(net)))
        instances.append([cell, name[1:] if name.startswith("\\") else name, connections])
    outputs = read_outputs(args.models)
    unknown_cells = sorted({cell for cell, _, _ in instances if cell not in outputs})
    if unknown_cells:
        report(f"no model for {', '.join(unknown_cells[:5])}")
        return 1

    # Give every instance a plain name, because Icarus splits SDF paths at escaped dots
    taken = {name for _, name, _ in instances if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)}
    names = {}
    renamed = 0
    for instance in instances:
        original = instance[1]
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", original):
            names[original] = original
        else:
            names[original] = plain_name(original, taken)
            renamed += 1
        instance[1] = names[original]
    report(f"{len(instances)} instances, {renamed} renamed")

    # Group the instances into tiles by placement
    # Icarus finds each SDF entry's instance by a linear search of its scope, and annotating the flat
    # netlist of about 48,000 instances took over 20 minutes. Tiles of at most about 1,100 instances, with
    # most nets inside one tile, bring that to about 20 seconds.
    tile_of = {}
    if args.locations:
        points = {}
        for line in open(args.locations):
            fields = line.split()
            if len(fields) == 3:
                points[sdf_unescape(fields[0])] = (int(fields[1]), int(fields[2]))
        xs = [x for x, _ in points.values()]
        ys = [y for _, y in points.values()]
        left, right, bottom, upper = min(xs), max(xs) + 1, min(ys), max(ys) + 1
        for original, plain in names.items():
            x, y = points.get(original, (left, bottom))
            column = min(args.tiles - 1, (x - left) * args.tiles // (right - left))
            row = min(args.tiles - 1, (y - bottom) * args.tiles // (upper - bottom))
            tile_of[plain] = f"tile_{row}_{column}"
    else:
        for plain in names.values():
            tile_of[plain] = None

    # Find where each net is driven and used
    users = defaultdict(set)
    drivers = {}
    for cell, name, connections in instances:
        for pin, net in connections:
            if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                continue
            users[net].add(tile_of[name])
            if pin.split("[")[0] in outputs[cell]:
                drivers[net] = tile_of[name]
    for port, (direction, width) in ports.items():
        bits = [port] if not width else [f"{port}[{i}]" for i in range(int(width.strip()[1:].split(":")[0]) + 1)]
        for bit in bits:
            users[bit].add("top")
            if direction == "input":
                drivers[bit] = "top"
    for left_side, right_side in assigns:
        users[net_key(left_side)].add("top")
        users[net_key(right_side)].add("top")

    def path(name):
        tile = tile_of[name]
        return f"{tile}.{name}" if tile else name

    # Rewrite the SDF for Icarus, and take its wire delays out
    # Icarus cannot annotate an INTERCONNECT whose net crosses a module boundary ("Could not insert
    # intermodpath"), so the netlist takes every wire delay instead, as a delayed assignment in front of
    # the load pin.
    wires = {}
    output_delays = {}
    instance_names = {}
    if args.sdf:
        counts = defaultdict(int)
        missing = set()
        wire_ports = []

        def instance_path(sdf_name):
            original = sdf_unescape(sdf_name)
            if original not in names:
                missing.add(original)
                return None
            instance_names[path(names[original])] = names[original]
            return path(names[original])

        out = open(args.out_sdf, "w")
        cell = []
        in_check = False
        lines = iter(open(args.sdf))

        # Keep one unconditional delay for every arc
        # Icarus ignores conditions, and cannot parse some of those that OpenSTA writes (a single & or a bare
        # comparison). An arc with only conditional delays keeps the largest of them.
        # A bus output's delays go into the netlist bit by bit, because Icarus cannot parse a bit-select in an
        # IOPATH and warns at every change of a vector path. This takes the SRAM's clock-to-output delay,
        # which the SRAM's functional view then leaves to the netlist.
        def flush():
            instance = None
            for kind, _, entry in cell:
                match = re.match(r"\s*\(INSTANCE (\S+)\)", entry) if kind == "line" else None
                if match:
                    instance = match.group(1)
            remaining = []
            for kind, key, entry in cell:
                bit = re.match(r"^\w+\[\d+\]$", key[1]) if kind in ("iopath", "cond") else None
                if bit and instance:
                    if kind == "iopath":
                        delays = sdf_delays(entry)
                        output_delays[(instance_names[instance], key[1])] = (delays[0], delays[-1])
                        counts["bus output delays"] += 1
                    continue
                remaining.append((kind, key, entry))

            # Leave out a cell without delays, whose entry would be empty
            if any(kind == "line" and entry.strip().startswith("(CELLTYPE") for kind, _, entry in remaining) \
                    and not any(kind in ("iopath", "cond") for kind, _, _ in remaining):
                counts["cells without delays"] += 1
                cell.clear()
                return
            unconditional = {key for kind, key, _ in remaining if kind == "iopath"}
            written = set()
            for kind, key, entry in remaining:
                if kind == "cond":
                    if key in unconditional or key in written:
                        counts["conditional delays dropped"] += 1
                        continue
                    candidates = [e for k, c, e in remaining if k == "cond" and c == key]
                    out.write(max(candidates, key=lambda e: max(sdf_delays(e))))
                    written.add(key)
                    counts["conditional delays kept"] += 1
                    continue
                out.write(entry)
            cell.clear()

        for line in lines:
            stripped = line.strip()
            if stripped == "(CELL":
                flush()
            if stripped.startswith("(TIMINGCHECK"):
                in_check = True
                continue
            if in_check:
                # Icarus makes no timing checks and stops at some of the checks of the SRAM
                if stripped == ")":
                    in_check = False
                continue
            if stripped.startswith("(INSTANCE ") and stripped != "(INSTANCE)":
                resolved = instance_path(stripped[len("(INSTANCE "):-1].strip())
                line = line[:line.index("(INSTANCE")] + f"(INSTANCE {resolved})\n"
                counts["cells"] += 1
            elif stripped.startswith("(INTERCONNECT "):
                head = line[:line.index("(INTERCONNECT")]
                fields = stripped[len("(INTERCONNECT "):].split(" ", 2)
                ends = []
                for field in fields[:2]:
                    instance, pin = split_sdf_path(field)
                    if instance is None:
                        ends.append((None, field))
                    else:
                        ends.append((instance, pin))
                # Leave out the antenna diodes, which the netlist does not contain
                if any(i is not None and sdf_unescape(i) not in names and i.startswith("ANTENNA_") for i, _ in ends):
                    counts["wires to antenna diodes"] += 1
                    continue
                # Leave out wires into output ports, which Icarus cannot always annotate; the testbench
                # samples the outputs half a cycle after their edge
                if ends[1][0] is None:
                    wire_ports.append(sdf_delays(fields[2])[0] or 0.0)
                    continue
                resolved = [field if i is None else f"{instance_path(i)}.{sdf_unescape(pin)}"
                            for (i, pin), field in zip(ends, fields[:2])]
                delays = sdf_delays(fields[2])
                rise = delays[0] or 0.0
                fall = delays[1] if len(delays) > 1 and delays[1] is not None else rise
                load = names.get(sdf_unescape(ends[1][0]))
                if load is None:
                    missing.add(sdf_unescape(ends[1][0]))
                elif rise > 0.0 or fall > 0.0:
                    wires[(load, sdf_unescape(ends[1][1]))] = (rise, fall, resolved[0])
                counts["wires"] += 1
                continue
            elif stripped.startswith("(COND "):
                entry = next(lines)
                fields = entry.split()
                cell.append(("cond", (fields[1], fields[2]), "    " + entry.strip()[:-1] + "\n"))
                continue
            elif stripped.startswith("(IOPATH "):
                fields = stripped.split()
                cell.append(("iopath", (fields[1], fields[2]), line))
                continue
            cell.append(("line", None, line))
        flush()
        out.close()
        for key in sorted(counts):
            report(f"SDF {counts[key]} {key}")
        if wire_ports:
            report(f"SDF {len(wire_ports)} wires into output ports left out, at most {max(wire_ports):.4f} ns")
        if missing:
            report(f"{len(missing)} SDF instances are not in the netlist, for example {sorted(missing)[0]}")
            return 1
    wire_delays = wires

    # Write the netlist, flat or in tiles
    output = open(args.out_netlist, "w")
    port_list = header.group(2)
    output.write(f"module {top} ({port_list});\n")
    for port, (direction, width) in ports.items():
        output.write(f" {direction} {width or ''}{port};\n")
    tiles = sorted({tile for tile in tile_of.values() if tile})
    members = defaultdict(list)
    for instance in instances:
        members[tile_of[instance[1]]].append(instance)
    top_nets = sorted(net for net, places in users.items()
                      if (len(places) > 1 or "top" in places or not tiles) and not re.fullmatch(r"\w+\[\d+\]", net)
                      and net not in ports)
    for net in top_nets:
        output.write(f" wire {net_text(net)};\n")

    # A bit of a top port stays a bit-select at the top and becomes an escaped port name in a tile
    def top_text(net):
        bit = re.fullmatch(r"(\w+)\[\d+\]", net)
        return net if bit and bit.group(1) in ports else net_text(net)

    delayed = [0, 0]
    output_nets = {}

    def write_instance(stream, cell, name, connections, at_top):
        texts = []
        buses = {}
        for pin, net in connections:
            text = (top_text(net) if at_top else net_text(net)) if net else ""
            if net and (name, pin) in wire_delays:
                rise, fall, _ = wire_delays[(name, pin)]
                delayed[0] += 1
                stream.write(f" wire wire_delay_{delayed[0]};\n")
                stream.write(f" assign #({rise}, {fall}) wire_delay_{delayed[0]} = {text};\n")
                text = f"wire_delay_{delayed[0]}"
            elif net and (name, pin) in output_delays:
                rise, fall = output_delays[(name, pin)]
                delayed[1] += 1
                stream.write(f" wire output_delay_{delayed[1]};\n")
                stream.write(f" assign #({rise}, {fall}) {text} = output_delay_{delayed[1]};\n")
                text = f"output_delay_{delayed[1]}"
                output_nets[(name, pin)] = net
            bus = re.fullmatch(r"(\w+)\[\d+\]", pin)
            if bus:
                if bus.group(1) not in buses:
                    buses[bus.group(1)] = []
                    texts.append(bus.group(1))
                buses[bus.group(1)].append(text)
            else:
                texts.append(f".{pin}({text})")
        texts = [f".{text}({{{', '.join(buses[text])}}})" if text in buses else text for text in texts]
        stream.write(f" {cell} {name} ({', '.join(texts)});\n")

    tile_ports = {}
    if tiles:
        for tile in tiles:
            nets = sorted({net for _, _, connections in members[tile] for _, net in connections
                           if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net)})
            crossing = [net for net in nets if len(users[net]) > 1 or "top" in users[net]]
            tile_ports[tile] = crossing
            connections = ", ".join(f".{net_text(net)}({top_text(net)})" for net in crossing)
            output.write(f" {tile} {tile} ({connections});\n")
    else:
        for cell, name, connections in instances:
            write_instance(output, cell, name, connections, True)
    for left_side, right_side in assigns:
        output.write(f" assign {left_side} = {right_side};\n")
    output.write("endmodule\n")
    for tile in tiles:
        crossing = tile_ports[tile]
        output.write(f"\nmodule {tile} ({', '.join(net_text(net) for net in crossing)});\n")
        for net in crossing:
            direction = "output" if drivers.get(net) == tile else "input"
            output.write(f" {direction} {net_text(net)};\n")
        local = sorted({net for _, _, connections in members[tile] for _, net in connections
                        if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net)} - set(crossing))
        for net in local:
            output.write(f" wire {net_text(net)};\n")
        for cell, name, connections in members[tile]:
            write_instance(output, cell, name, connections, False)
        output.write("endmodule\n")
    output.close()
    if wire_delays:
        report(f"{delayed[0]} wire delays and {delayed[1]} output delays written into the netlist")
    if tiles:
        sizes = [len(members[tile]) for tile in tiles]
        report(f"{len(tiles)} tiles of {min(sizes)} to {max(sizes)} instances, {len(top_nets)} nets between tiles")

    # Name the probed flops, found by their register names
    def find(pattern):
        found = [plain for original, plain in names.items() if re.match(pattern, original)]
        if len(found) != 1:
            report(f"{len(found)} instances match {pattern}")
            return None
        return found[0]

    word_index = [find(rf"^u_out\.word_index\[{bit}\]\$") for bit in range(5)]
    burst_valid = find(r"^u_ctrn\.burst_valid\$")
    fifo_live = find(r"^u_out\.u_sync_link_reset\.(q|u_sync_stage2)(\[0\])?\$")
    if None in word_index or burst_valid is None or fifo_live is None:
        return 1
    lines = [
        "`define PROBE_WORD_INDEX {" + ", ".join(f"dut.{path(name)}.Q" for name in reversed(word_index)) + "}",
        f"`define PROBE_BURST_VALID dut.{path(burst_valid)}.Q",
        f"`define PROBE_FIFO_LIVE dut.{path(fifo_live)}.Q",
    ]
    report(f"probes {word_index[0]}, {burst_valid}, {fifo_live}")

    # Take a flop delay, a clock wire and an SRAM delay from the SDF, for the testbench to measure
    if args.sdf:
        flop = path(word_index[0])
        sram = path(names["u_cic.u_cic_ram0.u_macro"]) if "u_cic.u_cic_ram0.u_macro" in names else None
        sdf = open(args.out_sdf).read()
        clock_to_q = re.search(rf"\(INSTANCE {re.escape(flop)}\)\s*\(DELAY\s*\(ABSOLUTE.*?\(IOPATH CLK Q ([^\n]*)", sdf, re.S)
        wire = None
        for (load, pin), (rise, fall, driver) in wire_delays.items():
            if pin == "CLK" and driver.endswith(".X") and (wire is None or rise > wire[1]):
                wire = (f"{path(load)}.CLK", rise, driver)
        read = output_delays.get((names.get("u_cic.u_cic_ram0.u_macro"), "A_DOUT[0]"))
        read_net = output_nets.get((names.get("u_cic.u_cic_ram0.u_macro"), "A_DOUT[0]"))
        if not clock_to_q or not wire or not read or not read_net:
            report(f"the SDF lacks a probe delay (flop {bool(clock_to_q)}, wire {bool(wire)}, SRAM {bool(read)})")
            return 1
        rise, fall = sdf_delays(clock_to_q.group(1))[:2]
        wire_rise = wire[1]
        read_rise, read_fall = read
        lines += [
            f"`define PROBE_FLOP dut.{flop}",
            f"`define PROBE_DRIVER dut.{wire[2]}",
            f"`define PROBE_LOAD dut.{wire[0]}",
            f"`define PROBE_RISE {rise}",
            f"`define PROBE_FALL {fall}",
            f"`define PROBE_WIRE {wire_rise}",
            f"`define PROBE_SRAM dut.{sram}",
            # Keep an escaped name's closing space inside parentheses, since a macro loses its trailing space
            f"`define PROBE_SRAM_DOUT (dut.{sram.rsplit('.', 1)[0] + '.' if '.' in sram else ''}{net_text(read_net)})",
            f"`define PROBE_SRAM_RISE {read_rise}",
            f"`define PROBE_SRAM_FALL {read_fall}",
        ]
        report(f"delay probes: {flop} CLK to Q {rise} and {fall} ns, wire {wire[2]} to {wire[0]} "
               f"{wire_rise} ns, {sram} A_CLK to A_DOUT[0] {read_rise} and {read_fall} ns")
    with open(args.out_probes, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
