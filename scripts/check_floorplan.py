#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan rules."""

import argparse
import math
import os
import re
import sys

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 5.0
SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
PLAIN_FLOPS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1", "TopMetal2"]
# Via stacks land on every layer between, so only long supply wires count.
LANDING_LENGTH_UM = 20.0
# one chain from each pn_rx_data pad to the pn_tx_data pad of the same port and bit
CHAINS = 16
LINK_DATA = re.compile(r"p(\d)_(rx|tx)_data\[(\d)\]$")
# hold repair puts delay cells on scan paths after the clock tree
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")
FIRST_STAGE = re.compile(r"\.(meta|stage1)\$")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "p2c"}
# a clock pad may sit a few microns off the centre where the row spreads the pads
CENTRE_TOLERANCE_UM = 10.0

# port n's tile corner, and the side of its link pads
TILE_CORNER = {0: "north_west", 1: "north_east", 2: "south_east", 3: "south_west"}
LINK_SIDE = {0: "north", 1: "east", 2: "south", 3: "west"}
PADS_PER_SIDE = {"north": 13, "east": 16, "south": 13, "west": 19}
PORT_SIDE = {
    "core_clk": "north", "port_clk": "south",
    "spi_sclk": "west", "spi_cs_n": "west", "spi_mosi": "west", "spi_miso": "west", "rst_n": "west",
    "test_mode": "east", "scan_en": "east",
}
SUPPLY_SIDES = {
    "sg13g2_IOPadVdd": {"north", "east", "south", "west"},
    "sg13g2_IOPadVss": {"north", "east", "south", "west"},
    "sg13g2_IOPadIOVdd": {"east", "west"},
    "sg13g2_IOPadIOVss": {"east", "west"},
}


def read_config(path):
    """Settings of the config file, where make's environment gives none of its own."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = os.environ.get(match.group(1), match.group(2))
    return settings


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "signal_layers": set(), "special_wires": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not section:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+", stripped):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if not text.startswith("-"):
            continue
        words = text.split()
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][name] = {
                "master": words[2],
                "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "NETS":
            pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
            design["nets"][name] = pins
            design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
        elif section == "SPECIALNETS":
            # pad nets are special once the bond pads join them
            pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
            design["nets"].setdefault(name, []).extend(pins)
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)", text):
                length = max(abs(int(x1) - int(x0)) if x1 != "*" else 0, abs(int(y1) - int(y0)) if y1 != "*" else 0)
                design["special_wires"].append((layer, int(width), length))
                design["special_layers"].add(layer)
        elif section == "PINS":
            design["pins"][name] = text
    return design


class Report:
    def __init__(self):
        self.faults = []

    def check(self, passed, message):
        if not passed:
            self.faults.append(message)

    def done(self):
        for fault in self.faults:
            print("FAIL", fault)
        print("floorplan check:", "FAILED" if self.faults else "passed", f"({len(self.faults)} faults)")
        return 1 if self.faults else 0


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    sizes, classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    report = Report()
    dbu = design["dbu"]
    components = design["components"]

    # routing layers
    report.check(settings.get("MAX_ROUTING_LAYER") in SIGNAL_LAYERS,
                 f"signal layers end at {settings.get('MAX_ROUTING_LAYER')}, above Metal5")
    report.check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                 f"signal layers start at {settings.get('MIN_ROUTING_LAYER')}")
    stray_signal = design["signal_layers"] - set(SIGNAL_LAYERS) - {layer for layer in design["signal_layers"] if layer.startswith("Via")}
    report.check(not stray_signal, f"signal wires on {sorted(stray_signal)}")
    stray_supply = {layer for layer, width, length in design["special_wires"]
                    if layer not in SUPPLY_LAYERS and length / dbu > LANDING_LENGTH_UM}
    report.check(not stray_supply, f"supply straps on {sorted(stray_supply)}")

    # core, from the rows' span inside the ring of pads
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    unplaced = [name for name, component in components.items() if component["at"] is None]
    report.check(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")
    macros = {name: component for name, component in components.items() if classes.get(component["master"]) == "BLOCK"}
    core_cells = {name: component for name, component in components.items()
                  if component["at"] and classes.get(component["master"], "").startswith("CORE")}
    core_side = math.ceil(float(settings["CORE_SIDE"]) / 3.78) * 3.78
    core_x0 = min(box_of(c, sizes, dbu)[0] for c in list(macros.values()) + list(core_cells.values()))
    core_y0 = min(box_of(c, sizes, dbu)[1] for c in list(macros.values()) + list(core_cells.values()))
    core = (core_x0, core_y0, core_x0 + core_side, core_y0 + core_side)

    # utilization: cells and macros over the core
    filler = re.compile(r"sg13g2_(fill|decap)_")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in core_cells.values() if not filler.match(c["master"]))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (core_side * core_side)
    print(f"core {core_side:.2f} um a side, cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
          f"utilization {utilization:.1f}%")
    report.check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {TARGET_UTILIZATION}%")

    # macros: count, orientation, tiles and channels
    report.check(len(macros) == 8, f"{len(macros)} buffer macros, expected 8")
    tiles = {}
    for name, macro in macros.items():
        match = re.search(r"g_port\[(\d)\]\.u_(ingress|egress)_buffer", name)
        if not match:
            report.check(False, f"macro {name} belongs to no port")
            continue
        report.check(macro["orient"] in ("N", "FS"), f"{name} is oriented {macro['orient']}, not R0 or MX")
        box = box_of(macro, sizes, dbu)
        report.check(core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01 and core[1] - 0.01 <= box[1] and box[3] <= core[3] + 0.01,
                     f"{name} lies outside the core")
        tiles.setdefault(int(match.group(1)), {})[match.group(2)] = (box, macro["orient"])
    channel = float(settings["TILE_CHANNEL"])
    for port, corner in TILE_CORNER.items():
        tile = tiles.get(port, {})
        if set(tile) != {"ingress", "egress"}:
            report.check(False, f"port {port} tile lacks a buffer")
            continue
        (upper, upper_orient), (lower, lower_orient) = sorted(tile.values(), key=lambda item: -item[0][1])
        report.check(upper_orient == "N" and lower_orient == "FS",
                     f"port {port}: pin edges do not face the channel ({upper_orient} above {lower_orient})")
        gap = upper[1] - lower[3]
        report.check(abs(gap - channel) < 1.0, f"port {port}: channel is {gap:.1f} um, not {channel:.0f}")
        report.check(abs(upper[0] - lower[0]) < 1.0, f"port {port}: buffers are not one above the other")
        west = upper[0] < (core[0] + core[2]) / 2
        north = upper[1] > (core[1] + core[3]) / 2
        placed_corner = ("north" if north else "south") + "_" + ("west" if west else "east")
        report.check(placed_corner == corner, f"port {port} tile is in the {placed_corner} corner, not {corner}")
        die_edge = tile["ingress"][0][3 if north else 1]
        inner = tile["egress"][0][3 if north else 1]
        report.check((die_edge > inner) == north, f"port {port}: the ingress buffer is not on the die-edge side")

    # keep-outs round every macro
    halo = float(settings["MACRO_HALO"])
    intruders = []
    for macro_name, macro in macros.items():
        x0, y0, x1, y1 = box_of(macro, sizes, dbu)
        for name, cell in core_cells.items():
            cx0, cy0, cx1, cy1 = box_of(cell, sizes, dbu)
            if cx0 < x1 + halo - 0.01 and cx1 > x0 - halo + 0.01 and cy0 < y1 + halo - 0.01 and cy1 > y0 - halo + 0.01:
                intruders.append(f"{name} within {halo:.0f} um of {macro_name}")
    report.check(not intruders, f"{len(intruders)} cells in macro keep-outs, such as {intruders[:3]}")

    # pads: sides, counts and centre clocks
    def side_of(component):
        x0, y0, x1, y1 = box_of(component, sizes, dbu)
        gaps = {"south": y0 - die_y0, "north": die_y1 - y1, "west": x0 - die_x0, "east": die_x1 - x1}
        return min(gaps, key=gaps.get)

    pads = {name: c for name, c in components.items() if c["master"].startswith("sg13g2_IOPad")}
    per_side = {side: 0 for side in PADS_PER_SIDE}
    for component in pads.values():
        per_side[side_of(component)] += 1
    report.check(per_side == PADS_PER_SIDE, f"pads per side {per_side}, expected {PADS_PER_SIDE}")
    for net, pins in design["nets"].items():
        pad = next((instance for instance, pin in pins if pin == "pad" and instance in pads), None)
        if pad is None or not any(instance == "PIN" for instance, _ in pins):
            continue
        link = re.match(r"p(\d)_(rx|tx)_", net)
        expected = LINK_SIDE[int(link.group(1))] if link else PORT_SIDE.get(net)
        side = side_of(pads[pad])
        report.check(expected is None or side == expected, f"pad of {net} is on the {side} side, not {expected}")
        if net in ("core_clk", "port_clk"):
            x0, _, x1, _ = box_of(pads[pad], sizes, dbu)
            centre = (die_x0 + die_x1) / 2
            report.check(abs((x0 + x1) / 2 - centre) < CENTRE_TOLERANCE_UM, f"{net} pad is {(x0 + x1) / 2 - centre:.1f} um off the centre")
    located = {net for net, pins in design["nets"].items()
               if any(instance == "PIN" for instance, _ in pins) and any(pin == "pad" and instance in pads for instance, pin in pins)}
    signal_ports = [net for net in design["pins"] if net not in ("VDD", "VSS", "IOVDD", "IOVSS")]
    missing = sorted(set(signal_ports) - located)
    report.check(not missing, f"{len(missing)} ports have no pad, such as {missing[:3]}")
    for master, sides in SUPPLY_SIDES.items():
        found = sorted(side_of(c) for c in pads.values() if c["master"] == master)
        report.check(found == sorted(sides), f"{master} pads on {found}, expected one on each of {sorted(sides)}")

    # scan: every flop a scan flop, enables on the scan_en tree, chains
    flops = {name: c for name, c in components.items() if c["master"] in SCAN_FLOPS}
    plain = [name for name, c in components.items() if c["master"] in PLAIN_FLOPS]
    report.check(not plain, f"{len(plain)} flip-flops without scan, such as {plain[:3]}")
    pin_net = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    def buffered(net):
        """Nets that carry the same value as net through buffers and pairs of inverters."""
        parity, frontier = {}, [(net, 0)]
        while frontier:
            net, inverted = frontier.pop()
            if net is None or net in parity:
                continue
            parity[net] = inverted
            for instance, pin in design["nets"].get(net, []):
                master = components.get(instance, {}).get("master", "")
                if pin == "A" and BUFFER.match(master):
                    frontier.append((pin_net.get((instance, "X")), inverted))
                elif pin == "A" and re.match(r"sg13g2_inv_\d+$", master):
                    frontier.append((pin_net.get((instance, "Y")), 1 - inverted))
        return {net for net, inverted in parity.items() if not inverted}

    scan_enable_pad = next((instance for instance, pin in design["nets"].get("scan_en", []) if pin == "pad"), None)
    tree = buffered(pin_net.get((scan_enable_pad, "p2c")))
    off_tree = [name for name in flops if pin_net.get((name, "SCE")) not in tree]
    report.check(not off_tree, f"{len(off_tree)} scan flops with SCE off the scan_en tree, such as {off_tree[:3]}")

    stitched = settings.get("SCAN_STITCHED", "0") == "1"
    looped = [name for name in flops if pin_net.get((name, "SCD")) in buffered(pin_net.get((name, "Q")))]
    if not stitched:
        report.check(len(looped) == len(flops), f"chains unstitched, yet {len(flops) - len(looped)} SCD pins leave their own Q")
        print(f"scan: {len(flops)} scan flops, chains not stitched yet")
    else:
        check_chains(design, components, pads, pin_net, buffered, flops, report)

    return report.done()


def check_chains(design, components, pads, pin_net, buffered, flops, report):
    """Follow each chain from its scan-in pad, as shift moves the data, to a scan-out pad."""
    nets = design["nets"]
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin in OUTPUT_PINS:
                driver[net] = instance

    def master(instance):
        return components.get(instance, {}).get("master", "")

    def pad_of(port):
        return next((instance for instance, pin in nets.get(port, []) if pin == "pad" and instance in pads), None)

    # scan-out muxes: the mux in front of each tx_data pad, selected by test_mode
    test_mode_tree = buffered(pin_net.get((pad_of("test_mode"), "p2c")))
    mux_outputs = {name: buffered(pin_net.get((name, "X"))) for name, component in components.items()
                   if component["master"].startswith("sg13g2_mux2_")}
    scan_in, scan_out = {}, {}
    for port in nets:
        link = LINK_DATA.match(port)
        pad = pad_of(port) if link else None
        if pad is None:
            continue
        if link.group(2) == "rx":
            scan_in[port] = pin_net.get((pad, "p2c"))
            continue
        mux = next((mux for mux, reached in mux_outputs.items() if pin_net.get((pad, "c2p")) in reached), None)
        if mux is None:
            report.check(False, f"{port} is not driven through a scan-out mux")
            continue
        report.check(pin_net.get((mux, "S")) in test_mode_tree, f"scan-out mux {mux} of {port} is not selected by test_mode")
        scan_out[mux] = port

    # Registers and latches take the chain on SCD and D; anything else on those nets is function.
    def next_element(net):
        found = []
        for reached in buffered(net):
            for instance, pin in nets.get(reached, []):
                if pin == "SCD" and instance in flops:
                    found.append(("register", instance))
                elif pin == "D" and LOCKUP_LATCH.match(master(instance)):
                    found.append(("lockup", instance))
                elif pin == "A1" and instance in scan_out:
                    found.append(("out", instance))
        return found

    # clock tree of a register or latch in test mode, as the stitch names it
    def clock_tree(net):
        for _ in range(60):
            source = driver.get(net)
            if source is None:
                return None
            if source.endswith("u_core_clk_mux.u_mux"):
                return "core"
            if source.endswith("u_spi_clk_mux.u_mux"):
                return "spi"
            if source == pad_of("port_clk"):
                return "port"
            cell = master(source)
            if cell.startswith("sg13g2_slgcp"):
                net = pin_net.get((source, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|or2)_\d+$", cell):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    owner = {}
    traced = []
    for port in sorted(scan_in, key=lambda name: tuple(int(value) for value in re.findall(r"\d+", name))):
        elements = []
        net = scan_in[port]
        end = None
        while True:
            found = next_element(net)
            if len(found) != 1:
                where = f"after {elements[-1][1]}, {len(elements)} elements in" if elements else "at its pad"
                report.check(False, f"chain from {port} {'forks' if found else 'ends'} {where}")
                break
            kind, instance = found[0]
            if kind == "out":
                end = scan_out[instance]
                break
            if instance in owner:
                report.check(False, f"chain from {port} runs into {instance}, already on the chain from {owner[instance]}")
                break
            owner[instance] = port
            elements.append((kind, instance))
            net = pin_net.get((instance, "Q"))
        if end is None:
            continue
        source, sink = LINK_DATA.match(port), LINK_DATA.match(end)
        report.check(source.group(1, 3) == sink.group(1, 3), f"chain from {port} leaves at {end}")
        traced.append((port, end, elements))

    # lockup latches where the tree changes, and no first stage without its second
    untraced = []
    for port, end, elements in traced:
        previous_tree = None
        latch_tree = None
        for index, (kind, instance) in enumerate(elements):
            tree = clock_tree(pin_net.get((instance, "GATE_N" if kind == "lockup" else "CLK")))
            if tree is None:
                untraced.append(instance)
                continue
            if kind == "lockup":
                report.check(tree == previous_tree, f"lockup latch {instance} is on the {tree} tree, "
                                                    f"the register before it on the {previous_tree} tree")
                latch_tree = tree
                continue
            report.check(previous_tree in (None, tree) or latch_tree == previous_tree,
                         f"chain from {port} goes from the {previous_tree} tree to the {tree} tree at {instance} "
                         f"without a lockup latch")
            previous_tree, latch_tree = tree, None
            if FIRST_STAGE.search(instance):
                following, second = elements[index + 1] if index + 1 < len(elements) else (None, None)
                report.check(following == "register" and pin_net.get((second, "D")) in buffered(pin_net.get((instance, "Q"))),
                             f"synchronizer stage {instance} is not followed by its own second stage")
    report.check(not untraced, f"{len(untraced)} scan clocks reach no root in test mode, such as {untraced[:3]}")

    unchained = sorted(set(flops) - set(owner))
    report.check(len(traced) == CHAINS, f"{len(traced)} chains run from a pn_rx_data pad to a pn_tx_data pad, expected {CHAINS}")
    report.check(not unchained, f"{len(unchained)} scan flops are on no chain, such as {unchained[:3]}")

    lengths, latches = [], 0
    for port, end, elements in traced:
        registers = sum(1 for kind, _ in elements if kind == "register")
        lengths.append(registers)
        latches += len(elements) - registers
        print(f"scan chain {port} to {end}: {registers} registers, {len(elements) - registers} lockup")
    if lengths:
        print(f"scan: {len(flops)} scan flops in {len(traced)} chains of {min(lengths)} to {max(lengths)}, {latches} lockup latches")
    else:
        print(f"scan: {len(flops)} scan flops, no chain traced")


if __name__ == "__main__":
    sys.exit(main())
