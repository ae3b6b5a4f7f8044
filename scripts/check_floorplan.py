#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

from layout_files import (LayoutReadError, _section, _statements, instance_pin_centre, macro_box, overlap, pin_centre,
                          read_def, read_lefs)
from utilization import measure

# Targets of the floorplan and test plan, by level
TARGETS = {
    "readout_group": {
        "utilization_pct": (62.0, 6.0),       # target and allowed distance at placement, as sign-off counts
        "sram": "RM_IHPSG13_2P_256x32_c2_bm_bist",
        "srams": 4,
        "scan_chains": 4,
        "stream_ports": ["grp_valid", "grp_word", "grp_credit"],
    },
    "montilla_rdo": {
        "own_utilization_pct": (60.0, 6.0),   # the top's cells and SRAMs over its core less the partitions
        "stack_margin_um": 75.0,              # strip above the packet buffer when its pins' band sets the strip
        "sram": "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "srams": 4,
        "partition": "readout_group",
        "partitions": 4,
        "partition_gap_um": 20.0,
        "port_band_um": 9.56,                 # two rows of region port buffers and a margin above the partitions
        "supply_pins": 5,
        "scan_chains": 20,
        "link_ports": ["link0_word", "link1_word", "link0_busy", "link1_busy", "timing_cmd"],
        "control_ports": ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "clk_reg", "rst_reg_n",
                       "tck", "tms", "tdi", "tdo", "trst_n", "scan_en", "test_mode", "scan_in", "scan_out"],
    },
}
REGION_ORDER = ["region_addr"] * 16 + ["region_valid", "region_frame_end", "region_ready"]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
TM2_WIDE_UM = 5.0
TM2_SPACE_UM = 5.0
TM2_RUN_UM = 50.0
EDGE_TOLERANCE_UM = 1.0
UPRIGHT_LAYERS = ("Metal2", "Metal4")
STALE_SETTING = 0.10
WIRE = re.compile(r"(?:ROUTED|NEW)\s+\w+\s+(?:TAPER\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"  {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def bus(design, name):
    """Ports of a bus, lowest bit first, or the one port of that name."""
    if name in design.pins:
        return [name]
    bits = sorted((int(found.group(1)), pin) for pin in design.pins
                  if (found := re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)))
    if not bits:
        raise LayoutReadError(f"the DEF has no port {name}")
    return [pin for _, pin in bits]


def region_ports(design, regions):
    ports = []
    for region in range(regions):
        for position, name in enumerate(REGION_ORDER):
            bits = bus(design, name)
            ports.append(bits[16 * region + position] if name == "region_addr" else bits[region])
    return ports


def edge_of(design, pin):
    _, x, y = pin_centre(design.pins[pin])
    x1, y1, x2, y2 = design.die
    distances = {"bottom": y - y1, "top": y2 - y, "left": x - x1, "right": x2 - x}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else "inside"


def flow_setting(path, name):
    found = re.search(rf"^\s*set {name} ([\d.]+)", Path(path).read_text(), re.M)
    if not found:
        raise LayoutReadError(f"{path} sets no {name}")
    return float(found.group(1))


def check_utilization(checks, design, library, level, targets):
    """Utilization near its target. At the top a lower figure passes where the packet buffer's height sets
    the strip under the partitions, as the floorplan plan allows."""
    figures = measure(design, library, {targets.get("partition", "")})
    for key in ("utilization_pct", "own_utilization_pct"):
        if key not in targets:
            continue
        target, allowed = targets[key]
        value = figures[key]
        detail = (f"{value:.1f}% against {target:.0f}% +-{allowed:.0f} (core {figures['core_width_um']:.0f} x "
                  f"{figures['core_height_um']:.0f} um, {figures['cells']} cells)")
        ok = abs(value - target) <= allowed
        if not ok and value < target and "stack_margin_um" in targets:
            blocks = [macro_box(c, library) for c in design.components.values() if c.master == targets["partition"]]
            banks = [macro_box(c, library) for c in design.components.values() if c.master == targets["sram"]]
            if not blocks or not banks:
                raise LayoutReadError("the top has no partitions or packet buffer banks to size its strip by")
            above = min(box[1] for box in blocks) - max(box[3] for box in banks)
            ok = above <= targets["stack_margin_um"]
            detail += f"; the strip ends {above:.1f} um above the packet buffer, which sets its height"
        checks.item(key, ok, detail)
    print(f"  note sign-off utilization {figures['utilization_pct']:.1f}%, own {figures['own_utilization_pct']:.1f}%")


def sram_components(design, library, master, count, checks):
    srams = [component for component in design.components.values() if component.master == master]
    checks.item("srams", len(srams) == count, f"{len(srams)} of {master}, {count} planned")
    if not srams:
        raise LayoutReadError(f"no {master} in the DEF")
    return srams


def check_keepouts(checks, design, library, srams, flow):
    """No standard cell within the flow's keep-outs of an SRAM, with the wider one on its pin side."""
    edge = flow_setting(flow / "floorplan.tcl", "edge_keepout")
    pin_side = flow_setting(flow / "floorplan.tcl", "pin_keepout")
    cells = [(component, macro_box(component, library)) for component in design.components.values()
             if library.macros[component.master].kind == "CORE"]
    for sram in srams:
        x1, y1, x2, y2 = macro_box(sram, library)
        pins_down = sram.orient in ("N", "FN")
        zone = (x1 - edge, y1 - (pin_side if pins_down else edge), x2 + edge, y2 + (edge if pins_down else pin_side))
        inside = [component.name for component, box in cells if overlap(box, zone)]
        checks.item(f"keepout {sram.name}", not inside,
                    f"{len(inside)} cells within {edge:g} um, {pin_side:g} um on the pin side"
                    + (f" (first {inside[0]})" if inside else ""))


def check_scan(checks, design, library, chains):
    """Each scan input reaches a scan flop's data input, or a partition's scan input, through buffers at most."""
    drivers = {}
    loads = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            loads.setdefault(net, []).append((owner, pin))
    scan_flops = [component for component in design.components.values() if SCAN_FLOP.match(component.master)]
    checks.item("scan flops", bool(scan_flops), f"{len(scan_flops)} scan flops")

    def reaches(net, seen):
        for owner, pin in loads.get(net, []):
            if owner == "PIN" or (owner, pin) in seen:
                continue
            seen.add((owner, pin))
            master = design.components[owner].master if owner in design.components else ""
            if SCAN_FLOP.match(master) and pin == "SCD":
                return True
            if master == "readout_group" and pin.startswith("scan_in"):
                return True
            if PASS_THROUGH.match(master) and pin == "A":
                for next_net, connections in design.nets.items():
                    if (owner, "X") in connections and reaches(next_net, seen):
                        return True
        return False

    inputs = bus(design, "scan_in")
    stitched = 0
    for port in inputs:
        nets = [net for net, connections in design.nets.items() if ("PIN", port) in connections]
        stitched += bool(nets) and reaches(nets[0], set())
    checks.item("scan chains", len(inputs) == chains and stitched == chains,
                f"{stitched} of {len(inputs)} scan inputs reach a chain, {chains} planned")

    outputs = bus(design, "scan_out")
    tied = 0
    for port in outputs:
        nets = [net for net, connections in design.nets.items() if ("PIN", port) in connections]
        sources = [design.components[owner].master for owner, _ in design.nets.get(nets[0], [])
                   if owner in design.components] if nets else []
        tied += any(master.startswith("sg13g2_tie") for master in sources) or not sources
    checks.item("scan outputs", tied == 0, f"{len(outputs) - tied} of {len(outputs)} scan outputs driven by logic")


def check_layers(checks, design, library, limits, flow_lib):
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    supply = routing.get("top_supply_layer")
    if not top or not supply:
        raise LayoutReadError("the limits give no [routing] top_layer and top_supply_layer")
    text = (flow_lib / "flow.tcl").read_text()
    found = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    if not found:
        raise LayoutReadError(f"{flow_lib / 'flow.tcl'} sets no signal layers")
    checks.item("flow signal layers", library.level(found.group(2)) <= library.level(top),
                f"{found.group(1)} to {found.group(2)}, limit {top}")
    high = sorted({layer for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")
                   for layer, _ in pin.shapes if library.level(layer) > library.level(top)})
    checks.item("signal port layers", not high, f"ports above {top}: {', '.join(high) or 'none'}")
    wires = sorted(layer for layer in design.routed_layers if layer in library.layers
                   and library.level(layer) > library.level(top))
    checks.item("signal wire layers", not wires, f"signal wires above {top}: {', '.join(wires) or 'none'}")
    for net in ("VDD", "VSS"):
        if net not in design.pins:
            raise LayoutReadError(f"the DEF has no supply port {net}")
        layers = sorted({layer for layer, _ in design.pins[net].shapes})
        checks.item(f"supply pins {net}", layers == [supply], f"on {', '.join(layers)}, planned {supply}")
    return supply


def check_partition(checks, design, library, targets, flow, placed_def, routed_def):
    srams = sram_components(design, library, targets["sram"], targets["srams"], checks)
    middle = sum(macro_box(sram, library)[1] + macro_box(sram, library)[3] for sram in srams) / 2 / len(srams)
    for sram in srams:
        box = macro_box(sram, library)
        upper = (box[1] + box[3]) / 2 > middle
        wanted = "N" if upper else "FS"
        checks.item(f"orientation {sram.name}", sram.orient == wanted,
                    f"{sram.orient} in the {'upper' if upper else 'lower'} pair, pins to the channel want {wanted}")
    check_keepouts(checks, design, library, srams, flow)
    check_passages(checks, design, library, srams, flow)
    try:
        check_crossing_nets(checks, library, srams, flow, placed_def, routed_def)
    except LayoutReadError as error:
        checks.item("wires across the SRAM row", False, str(error))
    check_scan_crossings(checks, design, library, srams, targets["scan_chains"])

    ports = region_ports(design, 4)
    sides = {port: edge_of(design, port) for port in ports}
    off = [port for port, side in sides.items() if side != "top"]
    checks.item("region ports on top", not off, f"{len(ports) - len(off)} of {len(ports)}")
    xs = [pin_centre(design.pins[port])[1] for port in ports]
    checks.item("region port order", all(a < b for a, b in zip(xs, xs[1:])), "region 0 left, addr 0-15, valid, frame_end, ready")
    width = design.die[2] - design.die[0]
    outside = [port for index, port in enumerate(ports)
               if not index // 19 * width / 4 <= xs[index] - design.die[0] <= (index // 19 + 1) * width / 4]
    checks.item("region ports over their quarter", not outside, f"{len(outside)} outside (first {outside[:1]})")

    stream = [port for name in targets["stream_ports"] for port in bus(design, name)]
    centre = (design.die[0] + design.die[2]) / 2
    far = [port for port in stream
           if edge_of(design, port) != "bottom" or abs(pin_centre(design.pins[port])[1] - centre) > width / 6]
    checks.item("group stream ports", not far, f"{len(stream) - len(far)} of {len(stream)} in the middle third of the bottom edge")
    others = [name for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")
              and name not in ports and name not in stream]
    wrong = [port for port in others if edge_of(design, port) != "bottom"]
    checks.item("other ports on bottom", not wrong, f"{len(others) - len(wrong)} of {len(others)} (first off {wrong[:1]})")


def upper_pair(design, library, srams):
    boxes = sorted(macro_box(sram, library) for sram in srams)
    middle = sum(box[1] + box[3] for box in boxes) / 2 / len(boxes)
    upper = [box for box in boxes if (box[1] + box[3]) / 2 > middle]
    if len(upper) != 2:
        raise LayoutReadError(f"{len(upper)} SRAMs in the upper pair, planned 2")
    return upper


def check_passages(checks, design, library, srams, flow):
    """The gap between the upper SRAMs and their margins to the core's sides: each the floorplan's passage to within
    a site's rounding and a micron."""
    passage = flow_setting(flow / "floorplan.tcl", "passage")
    left, right = upper_pair(design, library, srams)
    core = design.core()
    measured = {"left margin": left[0] - core[0], "gap": right[0] - left[2], "right margin": core[2] - right[2]}
    off = [name for name, value in measured.items() if abs(value - passage) > 1.0]
    checks.item("SRAM passages", not off, ", ".join(f"{name} {value:.2f}" for name, value in measured.items())
                + f" um, planned {passage:g} um")


def upright_tracks(text, layers, low, high, units):
    """Upright routing tracks of the layers strictly between two x positions, from the DEF's TRACKS."""
    count = 0
    for start, steps, step, layer in re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        if layer not in layers:
            continue
        start, steps, step = int(start), int(steps), int(step)
        first = max(0, (round(low * units) - start) // step + 1)
        last = min(steps - 1, -(-(round(high * units) - start) // step) - 1)
        count += max(0, last - first + 1)
    return count


def passage_nets(text, passages, bottom, top, units):
    """Nets in each passage at its most crowded height of the band, from the routed wires.

    A net counts at a height where one of its upright wires inside the passage runs past it. Nets that turn a
    little short of the band's edges, onto Metal5 over an SRAM, still hold a track through the rest of it, so the
    count is taken where the band is most crowded, not over its whole height."""
    nets = _section(text, "NETS")
    if nets is None:
        raise LayoutReadError("the routed DEF has no NETS")
    spans = {name: {} for name in passages}
    for statement in _statements(nets):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        net = statement.split()[1]
        for points in WIRE.findall(statement):
            previous = None
            for x, y in POINT.findall(points):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous and previous[0] == x and previous[1] != y:
                    low, high = max(min(previous[1], y), bottom), min(max(previous[1], y), top)
                    for name, (left, right) in passages.items():
                        if low < high and left * units < x < right * units:
                            spans[name].setdefault(net, []).append((low, high))
                previous = (x, y)

    # Sweep each passage's band from the bottom up, one net at a time over its joined wires
    crowded = {}
    for name, by_net in spans.items():
        steps = Counter()
        for wires in by_net.values():
            joined = []
            for low, high in sorted(wires):
                if joined and low <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high])
            for low, high in joined:
                steps[low] += 1
                steps[high] -= 1
        present = 0
        crowded[name] = 0
        for height in sorted(steps):
            present += steps[height]
            crowded[name] = max(crowded[name], present)
    return crowded


def check_crossing_nets(checks, library, srams, flow, placed_def, routed_def):
    """Nets that cross the upper pair's row through its passages, counted on the routed layout, against the
    passages' upright tracks at the routed fill, and against the count that the floorplan sizes the passages by."""
    routed_path = Path(routed_def)
    if not routed_path.is_file():
        raise LayoutReadError(f"no routed layout {routed_path} to count the wires across the SRAM row")
    placed_path = Path(placed_def)
    if routed_path.stat().st_mtime < placed_path.stat().st_mtime:
        raise LayoutReadError(f"the routed layout {routed_path} is older than the placement {placed_path}")
    routed = read_def(routed_path, library)
    placed_srams = sorted((sram.name, sram.x, sram.y, sram.orient) for sram in srams)
    routed_srams = sorted((sram.name, sram.x, sram.y, sram.orient) for sram in routed.components.values()
                          if sram.master == srams[0].master)
    if placed_srams != routed_srams:
        raise LayoutReadError(f"the SRAMs of {routed_path} stand elsewhere than in the placement")

    # Passages from the die's edges, where wires may also run, to the pair and between them
    left, right = upper_pair(routed, library, srams)
    passages = {"left margin": (routed.die[0], left[0]), "gap": (left[2], right[0]),
                "right margin": (right[2], routed.die[2])}
    text = routed_path.read_text(errors="replace")
    units = routed.units
    crowded = passage_nets(text, passages, round(left[1] * units), round(left[3] * units), units)
    tracks = {name: upright_tracks(text, UPRIGHT_LAYERS, low, high, units) for name, (low, high) in passages.items()}

    # Compare with the tracks at the fill that detailed routing reaches
    floorplan = flow / "floorplan.tcl"
    fill = flow_setting(floorplan, "routed_fill")
    count, capacity = sum(crowded.values()), sum(tracks.values())
    if not capacity:
        raise LayoutReadError(f"{routed_path} has no {' or '.join(UPRIGHT_LAYERS)} tracks in the passages")
    detail = ", ".join(f"{name} {crowded[name]} of {tracks[name]} ({100 * crowded[name] / tracks[name]:.0f}%)"
                       for name in passages if tracks[name])
    checks.item("wires across the SRAM row", count <= capacity * fill,
                f"{count} nets on {capacity} {' and '.join(UPRIGHT_LAYERS)} tracks, {100 * count / capacity:.1f}% "
                f"against the routed fill of {100 * fill:.0f}%; {detail}")

    # Keep the floorplan's setting within reach of the measured count
    setting = flow_setting(floorplan, "crossing_nets")
    checks.item("crossing_nets setting", count <= setting * (1 + STALE_SETTING),
                f"{count} nets measured, the floorplan sizes the passages for {setting:g}, "
                f"at most {100 * STALE_SETTING:.0f}% more allowed")


def check_scan_crossings(checks, design, library, srams, chains):
    """Scan links that cross the upper pair's row: a chain in bands along the rows crosses it going up and once
    more to its scan output. The placement after stitching moves a few flops that stand between a region's window
    and its FIFO's pins across the row, each adding two links, so at most four a chain; chains in bands up and
    down the partition crossed it 64 times."""
    boxes = upper_pair(design, library, srams)
    bottom, top = min(box[1] for box in boxes), max(box[3] for box in boxes)

    def y_of(component, pin):
        if component == "PIN":
            return pin_centre(design.pins[pin])[2]
        box = macro_box(design.components[component], library)
        return (box[1] + box[3]) / 2

    crossings = 0
    for name, pins in design.nets.items():
        sinks = [(component, pin) for component, pin in pins
                 if pin == "SCD" or (component == "PIN" and pin.startswith("scan_out"))]
        if not sinks:
            continue
        drivers = [(component, pin) for component, pin in pins if (component, pin) not in sinks
                   and (component == "PIN" or pin in ("Q", "X", "Y"))]
        for driver in drivers:
            driver_y = y_of(*driver)
            for sink in sinks:
                sink_y = y_of(*sink)
                if min(driver_y, sink_y) < bottom and max(driver_y, sink_y) > top:
                    crossings += 1
    checks.item("scan links across the SRAM row", crossings <= 4 * chains,
                f"{crossings} links cross the upper pair's row, at most {4 * chains} for {chains} chains")


def bottom_pin_names(component, library):
    """Signal pins on the bottom edge of a macro in R0, such as the partition's stream and control pins."""
    master = library.macros[component.master]
    names = [name for name, (use, shapes) in master.pins.items()
             if use not in ("POWER", "GROUND") and shapes and min(box[1] for _, box in shapes) < 0.01]
    if not names:
        raise LayoutReadError(f"{component.master} has no signal pin on its bottom edge")
    return names


def check_top(checks, design, library, targets, supply, flow):
    blocks = sorted((component for component in design.components.values()
                     if component.master == targets["partition"]), key=lambda component: component.x)
    checks.item("partitions", len(blocks) == targets["partitions"], f"{len(blocks)} of {targets['partitions']}")
    if not blocks:
        raise LayoutReadError(f"no {targets['partition']} instance in the DEF")
    boxes = [macro_box(block, library) for block in blocks]
    band_bottom = design.die[3] - targets["port_band_um"]
    checks.item("partitions under the port band", all(abs(box[3] - band_bottom) < 0.01 for box in boxes),
                ", ".join(f"{box[3]:.2f}" for box in boxes) + f" against {band_bottom:.2f}")
    checks.item("partitions never mirrored", all(block.orient == "N" for block in blocks),
                ", ".join(f"{block.name} {block.orient}" for block in blocks))
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    checks.item("partition gaps", all(abs(gap - targets["partition_gap_um"]) < 0.5 for gap in gaps),
                ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, planned {targets['partition_gap_um']:g}")

    ports = region_ports(design, 16)
    misplaced = []
    for index, port in enumerate(ports):
        block = blocks[index // 76]
        local = region_ports_local(index % 76)
        _, x, _ = pin_centre(design.pins[port])
        _, block_x, _ = instance_pin_centre(block, library, local)
        if edge_of(design, port) != "top" or abs(x - block_x) > 0.01:
            misplaced.append(port)
    checks.item("region ports over partition pins", not misplaced,
                f"{len(ports) - len(misplaced)} of {len(ports)} on the top edge straight above their pin"
                + (f" (first off {misplaced[0]})" if misplaced else ""))

    srams = sram_components(design, library, targets["sram"], targets["srams"], checks)
    streams = []
    for block in blocks:
        xs = [instance_pin_centre(block, library, pin)[1] for name in ("grp_valid", "grp_credit")
              for pin in [name]] + [instance_pin_centre(block, library, f"grp_word[{bit}]")[1] for bit in range(34)]
        streams.append((min(xs), max(xs)))
    stream_x = [(low + high) / 2 for low, high in streams]

    # The banks stand at the strip's ends, one on each side of each outer partition's stream: the outer bank on the
    # bottom row with its pins up, the inner one at the strip's top with its pins down, clear of every bottom pin
    # of the partition above the gap
    by_x = sorted(srams, key=lambda sram: macro_box(sram, library)[0])
    boxes_x = [macro_box(sram, library) for sram in by_x]
    if len(by_x) != 4:
        raise LayoutReadError(f"the top has {len(by_x)} packet buffer banks, planned 4")
    wanted = ["FS", "N", "N", "FS"]
    checks.item("packet buffer orientation", [sram.orient for sram in by_x] == wanted,
                ", ".join(f"{sram.name} {sram.orient}" for sram in by_x) + f", planned {' '.join(wanted)} left to right")
    bottom_pins = [[instance_pin_centre(block, library, pin)[1] for pin in bottom_pin_names(block, library)]
                   for block in (blocks[0], blocks[-1])]
    placed = (boxes_x[0][2] <= streams[0][0] and max(bottom_pins[0]) <= boxes_x[1][0]
              and boxes_x[2][2] <= min(bottom_pins[1]) and streams[-1][1] <= boxes_x[3][0]
              and boxes_x[1][2] <= streams[1][0] and streams[2][1] <= boxes_x[2][0])
    checks.item("packet buffer at the strip's ends", placed,
                "banks at x " + ", ".join(f"{box[0]:.2f}-{box[2]:.2f}" for box in boxes_x)
                + f"; streams at {', '.join(f'{low:.0f}-{high:.0f}' for low, high in streams)}")
    check_keepouts(checks, design, library, srams, flow)

    link_ports = [port for name in targets["link_ports"] for port in bus(design, name)]
    link_left = min(pin_centre(design.pins[port])[1] for port in link_ports)
    control_ports = [port for name in targets["control_ports"] for port in bus(design, name)]
    far = [port for port in control_ports if edge_of(design, port) != "bottom"
           or not stream_x[1] <= pin_centre(design.pins[port])[1] < link_left]
    checks.item("register, TAP and test ports", not far,
                f"{len(control_ports) - len(far)} of {len(control_ports)} on the bottom edge between group 1's stream "
                "and the link ports")
    far = [port for port in link_ports if edge_of(design, port) != "bottom"
           or not stream_x[1] <= pin_centre(design.pins[port])[1] <= stream_x[2]]
    checks.item("link and timing ports", not far,
                f"{len(link_ports) - len(far)} of {len(link_ports)} on the bottom edge between groups 1 and 2")

    for net in ("VDD", "VSS"):
        pins = [shape for shape in design.pins[net].shapes if shape[0] == supply]
        bottom = [box for _, box in pins if box[1] - design.die[1] <= EDGE_TOLERANCE_UM]
        checks.item(f"{net} block pins", len(bottom) == targets["supply_pins"],
                    f"{len(bottom)} {supply} pins at the bottom edge, {targets['supply_pins']} planned")
    check_wide_spacing(checks, design, supply)


def region_ports_local(index):
    name = REGION_ORDER[index % 19]
    region = index // 19
    return f"region_addr[{16 * region + index % 19}]" if name == "region_addr" else f"{name}[{region}]"


def check_wide_spacing(checks, design, layer):
    """Lines wider than 5 um keep 5 um from their neighbours where they run side by side for over 50 um."""
    wires = [(net, box) for net, wire_layer, width, box in design.special_wires if wire_layer == layer]
    if not wires:
        raise LayoutReadError(f"the DEF has no {layer} supply wires")
    close = []
    shorts = []
    for index, (net_a, a) in enumerate(wires):
        wide_a = min(a[2] - a[0], a[3] - a[1]) > TM2_WIDE_UM
        for net_b, b in wires[index + 1:]:
            wide_b = min(b[2] - b[0], b[3] - b[1]) > TM2_WIDE_UM
            if net_a != net_b and min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
                shorts.append(f"{net_a}/{net_b} at x {max(a[0], b[0]):.2f}-{min(a[2], b[2]):.2f} um")
            if not (wide_a or wide_b) or overlap(a, b):
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            gap = max(b[1] - a[3], a[1] - b[3]) if run_x > 0 else max(b[0] - a[2], a[0] - b[2])
            run = run_x if run_x > 0 else run_y
            if run > TM2_RUN_UM and 0 <= gap < TM2_SPACE_UM - 1e-6:
                close.append(f"{net_a}/{net_b} {gap:.2f} um over {run:.0f} um")
    checks.item(f"{layer} wide spacing", not close, f"{len(close)} pairs closer than {TM2_SPACE_UM:g} um"
                + (f" (first {close[0]})" if close else ""))
    checks.item(f"{layer} supply shorts", not shorts, f"{len(shorts)} overlaps of VDD and VSS"
                + (f" (first {shorts[0]})" if shorts else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--flow", required=True, type=Path, help="the level's flow folder")
    parser.add_argument("--routed-def", help="routed DEF of the same placement (default: final.def beside --def)")
    args = parser.parse_args()
    routed_def = args.routed_def or str(Path(args.def_file).with_name("final.def"))

    checks = Checks()
    targets = TARGETS[args.level]
    print(f"check_floorplan: {args.level} from {args.def_file}")
    try:
        limits = tomllib.loads(args.limits.read_text()) if args.limits.is_file() else None
        if limits is None:
            raise LayoutReadError(f"missing limits {args.limits}")
        library = read_lefs(args.lef)
        design = read_def(args.def_file, library)
        unplaced = [name for name, component in design.components.items() if component.status == "UNPLACED"]
        checks.item("placed", not unplaced, f"{len(design.components) - len(unplaced)} of {len(design.components)} placed")
        check_utilization(checks, design, library, args.level, targets)
        supply = check_layers(checks, design, library, limits, args.flow.parent / "lib")
        if args.level == "montilla_rdo":
            check_top(checks, design, library, targets, supply, args.flow)
        else:
            check_partition(checks, design, library, targets, args.flow, args.def_file, routed_def)
        check_scan(checks, design, library, targets["scan_chains"])
    except (LayoutReadError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"  FAIL read: {error}")
        checks.failed += 1
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
