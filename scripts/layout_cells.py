"""Cells and nets of a final DEF, and the class of every cell by the step that put it there."""

import re

# Names of the cells that the layout steps create, first match wins. A name
# that matches no rule and carries no hierarchy came from an unknown step.
NAME_CLASSES = [
    (r"^hold\d+$", "hold buffer"),
    (r"^hold_trim_repeater\d*$", "hold buffer"),
    (r"^reset_tree_\d+_\d+_\d+$", "reset tree buffer"),
    (r"^sram_clock_lead_\w+_[AB]_\d+$", "SRAM clock lead buffer"),
    (r"^(core|port)_clk_(trunk|h|root|tap|switch)\w*$", "clock trunk buffer"),
    (r"^(core|port)_clk_delay_\w+$", "clock delay buffer"),
    (r"^port_switch_(level|bist_lead)_\w+$", "clock delay buffer"),
    (r"^spare_r\d+c\d+_\w+_\d+$", "spare cell"),
    (r"^clkbuf_\w+$", "clock tree buffer"),
    (r"^clkload\d+$", "clock tree buffer"),
    (r"^(fanout|load_slew|max_cap|max_length|wire|split)\d+$", "electrical repair buffer"),
    (r"^(rebuffer|gate_clone|clone)\d+$", "timing repair buffer"),
    (r"^remap\d+$", "timing repair remap"),
    (r"^scan_lockup_\d+_\d+(_tie)?$", "scan lockup"),
    (r"^scan_out_mux_\d+$", "scan output mux"),
    (r"^_\d+_$", "synthesis logic"),
]

# classes whose cells the flow inserted after synthesis
INSERTED = ["hold buffer", "reset tree buffer", "clock trunk buffer", "clock delay buffer", "clock tree buffer",
            "SRAM clock lead buffer", "electrical repair buffer", "timing repair buffer", "timing repair remap",
            "timing repair resize",
            "scan lockup", "scan output mux", "tie cell", "antenna", "filler", "spare cell"]

# classes outside the standard-cell area
NOT_STANDARD = {"SRAM macro", "filler", "pad", "pad ring filler", "pad ring corner", "bond pad"}

# cells of the RTL's own wrappers on clock nets
RTL_CLOCK_CELLS = [
    (r"_clk_mux\.u_(clock_or|macro_clock_or|mux)$", "clock switch (RTL)"),
    (r"\.u_(\w+_)?gate\.u_gate$", "clock gate (RTL)"),
]

MASTER_CLASSES = [
    (r"^RM_IHPSG13", "SRAM macro"),
    (r"^sg13g2_IOPad", "pad"),
    (r"^sg13g2_Corner$", "pad ring corner"),
    (r"^sg13g2_Filler\d+$", "pad ring filler"),
    (r"^bondpad_", "bond pad"),
    (r"^sg13g2_fill_\d+$", "filler"),
    (r"^sg13g2_antennanp$", "antenna"),
    (r"^sg13g2_tie(hi|lo)$", "tie cell"),
]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets=True):
    """Components as {name: master}, signal and special nets as {name: [(instance, pin)]}, PIN for a port"""
    components = {}
    connections = {}
    units = 1000
    section = None
    pending = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith(("NETS ", "SPECIALNETS ")) and nets:
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                words = line.split()
                if words and words[0] == "-":
                    components[unescape(words[1])] = words[2]
                continue

            # a net's pins come first, up to its first option or its end
            stripped = line.strip()
            if stripped.startswith("- "):
                words = stripped.split()
                pending = (unescape(words[1]), [])
                connections[pending[0]] = pending[1]
                words = words[2:]
            elif pending is not None:
                words = stripped.split()
            else:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    # supply nets name every cell as *
                    if words[index + 1] != "*":
                        pending[1].append((unescape(words[index + 1]), unescape(words[index + 2])))
                    index += 4
                    continue
                if word in ("+", ";"):
                    pending = None
                    break
                index += 1
    return components, connections, units


def cell_class(name, master, synthesis_masters=None):
    """Class of one cell by its name, its master and, for a synthesis cell, its master after synthesis"""
    for pattern, kind in MASTER_CLASSES:
        if re.match(pattern, master):
            return kind
    for pattern, kind in RTL_CLOCK_CELLS:
        if re.search(pattern, name):
            return kind
    for pattern, kind in NAME_CLASSES:
        if re.match(pattern, name):
            break
    else:
        if "." not in name:
            return None
        kind = "synthesis register" if is_register(master) else "synthesis logic"
    if kind in ("synthesis logic", "synthesis register") and synthesis_masters is not None:
        before = synthesis_masters.get(name)
        if before is None:
            return None
        if master not in (before, scan_twin(before)):
            return "timing repair resize"
    return kind


def is_register(master):
    return bool(re.match(r"sg13g2_(s?dfr|sdfbb|dl[lh])", master))


def scan_twin(master):
    """The scan flop that scan replacement puts in place of a flop"""
    return re.sub(r"^sg13g2_dfr", "sg13g2_sdfr", master)


def synthesis_masters(path):
    """{instance: master} of a synthesized Verilog netlist"""
    masters = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                name = match.group(2)
                masters[name[1:] if name.startswith("\\") else name] = match.group(1)
    return masters
