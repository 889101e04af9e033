#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : outline, SRAM rows and pins of rigel_acq
# ==============================================================================

import argparse
import fnmatch
import json
import math
import os
import re
import sys

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LIBERTY = os.path.join(PLATFORM_DIR, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM         = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_LEF     = os.path.join(PLATFORM_DIR, "lef", SRAM + ".lef")

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILISATION  = 0.52      # cells and macros over the core, at the RTL freeze
ASPECT       = 4.0       # die width over height
# Outline of the RTL freeze of revision 2.0: the outline that this script
# derives for UTILISATION and ASPECT from the flow's synthesis of revision 2.0
# (2,293,224 um2 of cells with scan and ties, 1,200,819 um2 of SRAMs), with the
# core snapped up to the site and row grid. Release 1.0's outline,
# 5,021.76 x 1,258.74 um, was sized for the first freeze and is replaced.
FROZEN_DIE   = (5239.68, 1311.66)
SITE_WIDTH   = 0.48
ROW_HEIGHT   = 3.78
MARGIN_X     = 20 * SITE_WIDTH
MARGIN_Y     = 3 * ROW_HEIGHT
HALO         = 40.0
PAIR_GAP     = 20.0      # least gap between neighbouring SRAM columns east of the channel
CHANNEL      = 160.0     # least width of the channel, between the first and second column
# Width of the channel, release 2.0's routed channel. On the outline of
# revision 2.0 the channel that the east columns 20 um apart left was
# 431 um wide, which took the bank controller's paths to banks 0 and 1
# 218 um further and gave -0.63 ns at placement (run R27, run records 2.37)
CHANNEL_WIDTH = 213.12
WEST_MINIMUM = 200.0     # lane receivers, FIFOs and first front-end stages

# Pin tracks: Metal3 across the west edge, Metal2 up the south and north edges
WEST_LAYER   = "Metal3"
WEST_PITCH   = 6 * 0.42
EDGE_LAYER   = "Metal2"
EDGE_PITCH   = 2 * 0.48
PIN_DEPTH    = 1.0
PIN_WIDTH    = 0.2

# Scan flops that replace the synthesised ones
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2",
}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (macro, macro), text, re.S)
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def synth_counts(path):
    counts = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("=== rigel_acq ==="):
                inside = True
                continue
            if inside and line.startswith("==="):
                break
            found = re.match(r"\s+(\d+)\s+\S+\s+((?:sg13g2_|RM_)\w+)\s*$", line)
            if inside and found:
                counts[found.group(2)] = int(found.group(1))
    if not counts:
        sys.exit("floorplan.py: no cell counts for rigel_acq in %s" % path)
    return counts


def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+rigel_acq\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit("floorplan.py: module rigel_acq not found in %s" % path)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        if msb:
            step = 1 if int(lsb) <= int(msb) else -1
            ports += ["%s[%d]" % (name, bit) for bit in range(int(lsb), int(msb) + step, step)]
        else:
            ports.append(name)
    sram_instances = re.findall(r"^\s*%s\s+(\S+)\s*\(" % SRAM, module.group(1), re.M)
    return ports, [name.lstrip("\\") for name in sram_instances]


def tie_loads(path):
    # Synthesis leaves one tie cell of each kind, and the floorplan gives every
    # load a tie of its own.
    with open(path) as handle:
        text = handle.read()
    loads = {}
    for cell, pin, net in re.findall(r"^\s*(sg13g2_tie(?:hi|lo))\s+\S+\s*\(\s*\.(\w+)\((\S+?)\)", text, re.M):
        count = len(re.findall(r"\(%s\)" % re.escape(net), text)) - 1
        loads[cell] = loads.get(cell, 0) + count
    return loads


# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

def cell_area(counts, areas):
    summary = {"cells": 0, "cells_without_buffers": 0, "flops": 0, "area": 0.0,
               "buffer_area": 0.0, "scan_area": 0.0, "macros": 0}
    for cell, count in counts.items():
        if cell == SRAM:
            summary["macros"] += count
            continue
        if cell not in areas:
            sys.exit("floorplan.py: no Liberty area for %s" % cell)
        summary["cells"] += count
        summary["area"] += count * areas[cell]
        if cell.startswith("sg13g2_buf_"):
            summary["buffer_area"] += count * areas[cell]
        else:
            summary["cells_without_buffers"] += count
        if cell in SCAN_TWIN:
            summary["flops"] += count
            summary["scan_area"] += count * (areas[SCAN_TWIN[cell]] - areas[cell])
    # ABC's buffers are removed at the floorplan, and the flops are swapped
    # for their scan twins right after it.
    summary["floorplan_area"] = summary["area"] - summary["buffer_area"] + summary["scan_area"]
    return summary


def add_ties(summary, loads, areas):
    summary["tie_cells"] = sum(loads.values())
    summary["tie_area"] = sum(count * areas[cell] for cell, count in loads.items())
    summary["floorplan_area"] += summary["tie_area"]


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


# ------------------------------------------------------------------------------
# Outline and SRAM rows
# ------------------------------------------------------------------------------

# The outline is sized for the utilisation target at the RTL freeze and is
# frozen since. A later netlist keeps it, so its utilisation moves, and the
# outline that the target would give now is only reported.
def outline(cells_area, sram_size, sram_count):
    sram_area = sram_count * sram_size[0] * sram_size[1]
    core_area = (cells_area + sram_area) / UTILISATION

    # (ASPECT * h - 2 mx)(h - 2 my) = core_area, h the die height, and the
    # core snapped up to the site and row grid
    a = ASPECT
    b = -(2 * MARGIN_X + 2 * ASPECT * MARGIN_Y)
    c = 4 * MARGIN_X * MARGIN_Y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = snap(ASPECT * height - 2 * MARGIN_X, SITE_WIDTH)
    core_height = snap(height - 2 * MARGIN_Y, ROW_HEIGHT)
    target = (round(core_width + 2 * MARGIN_X, 3), round(core_height + 2 * MARGIN_Y, 3))
    print("floorplan: the utilisation target would give a %.2f x %.2f um outline (frozen: %.2f x %.2f um)"
          % (target + FROZEN_DIE))

    die = (0.0, 0.0) + FROZEN_DIE
    core = (MARGIN_X, MARGIN_Y, round(FROZEN_DIE[0] - MARGIN_X, 3), round(FROZEN_DIE[1] - MARGIN_Y, 3))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return die, core, core_area, sram_area


def sram_slots(die, core, sram_size):
    width, height = sram_size
    core_lx, core_ly, core_ux, core_uy = core

    # The channel of CHANNEL_WIDTH centred on the middle of the die, one
    # column west of it, and three east of it: the first at the channel, the
    # last flush with the east edge, the middle one halfway between them.
    # place_macro moves a macro by up to a track to align its pins
    middle = (die[0] + die[2]) / 2
    channel = (snap(middle - CHANNEL_WIDTH / 2, SITE_WIDTH, up=False),
               snap(middle + CHANNEL_WIDTH / 2, SITE_WIDTH))
    if channel[1] - channel[0] < CHANNEL:
        sys.exit("floorplan.py: the channel is only %.1f um wide" % (channel[1] - channel[0]))
    east = snap(core_ux - width - 2 * SITE_WIDTH, SITE_WIDTH, up=False)
    columns = [channel[1], snap((channel[1] + east) / 2, SITE_WIDTH, up=False), east]
    gaps = [columns[k + 1] - columns[k] - width for k in range(2)]
    if min(gaps) < PAIR_GAP:
        sys.exit("floorplan.py: only %.1f um between the east columns" % min(gaps))
    columns.insert(0, snap(channel[0] - width, SITE_WIDTH, up=False))
    west_width = columns[0] - HALO - core_lx
    if west_width < WEST_MINIMUM:
        sys.exit("floorplan.py: only %.1f um left west of the SRAMs" % west_width)

    # North row in R0 with its pins facing south, south row mirrored to face north
    north_y = core_ly + snap(core_uy - core_ly - height, ROW_HEIGHT, up=False)
    slots = []
    for column, x in enumerate(columns):
        slots.append({"row": "north", "column": column, "x": x, "y": north_y, "orient": "R0"})
        slots.append({"row": "south", "column": column, "x": x, "y": core_ly, "orient": "MX"})
    return slots, channel, west_width


def bank_number(instance):
    found = re.findall(r"\[(\d+)\]", instance) or re.findall(r"_(\d+)(?:\.|$)", instance)
    if len(found) != 1:
        sys.exit("floorplan.py: no single bank number in %s" % instance)
    return int(found[0])


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def match(ports, pattern, descending=False):
    found = [port for port in ports if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))]

    def bit(port):
        index = re.search(r"\[(\d+)\]$", port)
        return int(index.group(1)) if index else -1

    return sorted(found, key=bit, reverse=descending)


def lane_group(ports, lane):
    # The pad bank's order from the north: data from the MSB with the lane clock
    # after data[6], then frame, and the reset closing the group
    data = match(ports, "lane%d_data[*]" % lane, descending=True)
    return (data[:6] + match(ports, "lane%d_clk" % lane) + data[6:]
            + match(ports, "lane%d_frame" % lane) + match(ports, "lane%d_rst_n" % lane))


def south_groups(ports):
    # West of core_clk going west, and east of it going east
    west = (match(ports, "core_rst_n") + match(ports, "test_mode") + match(ports, "scan_en")
            + match(ports, "host_in_valid") + match(ports, "host_in_ready")
            + match(ports, "host_in_data[*]", descending=True)
            + match(ports, "scan_in[*]", descending=True)
            + match(ports, "scan_out[*]", descending=True))
    east = (match(ports, "host_out_valid") + match(ports, "host_out_ready")
            + match(ports, "host_out_last") + match(ports, "host_out_kind[*]")
            + match(ports, "host_out_data[*]"))
    return west, match(ports, "core_clk"), east


def pin_placement(ports, die, channel):
    die_lx, die_ly, die_ux, die_uy = die
    placed = []

    # West edge: lane 0 at the north, each group centred in its quarter
    for lane in range(4):
        group = lane_group(ports, lane)
        centre = die_uy - (lane + 0.5) * (die_uy - die_ly) / 4
        top = centre + (len(group) - 1) * WEST_PITCH / 2
        for index, port in enumerate(group):
            y = snap(top - index * WEST_PITCH, 0.42, up=False)
            placed.append({"port": port, "side": "west", "layer": WEST_LAYER, "x": die_lx, "y": y})

    # South edge in the channel, core_clk at its centre
    west, clock, east = south_groups(ports)
    centre = (channel[0] + channel[1]) / 2
    clock_x = snap(centre, 0.48)
    if clock_x - len(west) * EDGE_PITCH < channel[0] or clock_x + len(east) * EDGE_PITCH > channel[1]:
        sys.exit("floorplan.py: the south pins do not fit in the channel")
    for port in clock:
        placed.append({"port": port, "side": "south", "layer": EDGE_LAYER, "x": clock_x, "y": die_ly})
    for index, port in enumerate(west, start=1):
        placed.append({"port": port, "side": "south", "layer": EDGE_LAYER,
                       "x": round(clock_x - index * EDGE_PITCH, 3), "y": die_ly})
    for index, port in enumerate(east, start=1):
        placed.append({"port": port, "side": "south", "layer": EDGE_LAYER,
                       "x": round(clock_x + index * EDGE_PITCH, 3), "y": die_ly})

    # North edge in the channel: the transmit port
    north = match(ports, "tx_valid") + match(ports, "tx_index[*]", descending=True)
    start = snap(centre - (len(north) - 1) * EDGE_PITCH / 2, 0.48)
    for index, port in enumerate(north):
        placed.append({"port": port, "side": "north", "layer": EDGE_LAYER,
                       "x": round(start + index * EDGE_PITCH, 3), "y": die_uy})

    names = [pin["port"] for pin in placed]
    missing = sorted(set(ports) - set(names))
    doubled = sorted(set(name for name in names if names.count(name) > 1))
    if missing or doubled:
        sys.exit("floorplan.py: ports without a place %s, placed twice %s" % (missing, doubled))
    return placed


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def tcl_name(name):
    return "{%s}" % name.replace("[", "\\[").replace("]", "\\]")


def write_files(out, die, core, slots, channel, sram_size, pins, summary):
    os.makedirs(out, exist_ok=True)
    banner = "# Generated by flow/floorplan.py from the synthesised netlist; do not edit.\n"

    with open(os.path.join(out, "area.mk"), "w") as handle:
        handle.write(banner)
        handle.write("export DIE_AREA  = %.3f %.3f %.3f %.3f\n" % die)
        handle.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % core)

    width, height = sram_size
    with open(os.path.join(out, "macros.tcl"), "w") as handle:
        handle.write(banner + "\n# SRAM rows, banks in order from the north-west\n")
        for slot in slots:
            handle.write("place_macro -macro_name %s -location {%.3f %.3f} -orientation %s\n"
                         % (tcl_name(slot["instance"]), slot["x"], slot["y"], slot["orient"]))
        handle.write("\n# Halos on every SRAM, as the instances' own keep-out\n")
        handle.write("set halo [ord::microns_to_dbu %.1f]\n" % HALO)
        for slot in slots:
            handle.write("odb::dbBox_create [[ord::get_db_block] findInst %s] $halo $halo $halo $halo\n"
                         % tcl_name(slot["instance"]))
        handle.write("\n# Channel mouths kept for the pin routes to the band\n")
        north_y = min(slot["y"] for slot in slots if slot["row"] == "north")
        south_top = core[1] + height
        handle.write("create_blockage -soft -region {%.3f %.3f %.3f %.3f}\n"
                     % (channel[0], north_y - HALO, channel[1], core[3]))
        handle.write("create_blockage -soft -region {%.3f %.3f %.3f %.3f}\n"
                     % (channel[0], core[1], channel[1], south_top + HALO))

    with open(os.path.join(out, "pins.tcl"), "w") as handle:
        handle.write(banner + "\n")
        for pin in pins:
            size = (PIN_DEPTH, PIN_WIDTH) if pin["side"] == "west" else (PIN_WIDTH, PIN_DEPTH)
            handle.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.2f %.2f} "
                         "-force_to_die_boundary\n"
                         % (pin["port"], pin["layer"], pin["x"], pin["y"], size[0], size[1]))

    targets = {
        "utilisation": UTILISATION,
        "aspect": ASPECT,
        "halo_um": HALO,
        "channel_um": list(channel),
        "die_um": list(die),
        "core_um": list(core),
        "sram": SRAM,
        "sram_slots": slots,
        "pins": {pin["port"]: pin["side"] for pin in pins},
        "synthesis": summary,
    }
    with open(os.path.join(out, "floorplan.json"), "w") as handle:
        json.dump(targets, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Outline, SRAM rows and pins of rigel_acq")
    parser.add_argument("--stat", required=True, help="synthesis statistics (synth_stat.txt)")
    parser.add_argument("--netlist", help="synthesised netlist (1_2_yosys.v)")
    parser.add_argument("--out", help="folder for area.mk, macros.tcl, pins.tcl and floorplan.json")
    parser.add_argument("--report-only", action="store_true", help="print the cell count and area only")
    args = parser.parse_args()

    areas = liberty_areas(CELL_LIBERTY)
    sram_size = lef_size(SRAM_LEF, SRAM)
    summary = cell_area(synth_counts(args.stat), areas)
    print("synthesis: %d cells (%d without buffers), %d flops, %.0f um2 of cells, "
          "%.0f um2 of them buffers, %d SRAMs"
          % (summary["cells"], summary["cells_without_buffers"], summary["flops"], summary["area"],
             summary["buffer_area"], summary["macros"]))
    if args.report_only:
        return
    if not args.netlist or not args.out:
        parser.error("--netlist and --out are needed for a floorplan")

    add_ties(summary, tie_loads(args.netlist), areas)
    die, core, core_area, sram_area = outline(summary["floorplan_area"], sram_size, summary["macros"])
    slots, channel, west_width = sram_slots(die, core, sram_size)
    ports, instances = netlist_ports(args.netlist)
    if len(instances) != len(slots):
        sys.exit("floorplan.py: %d SRAM instances for %d slots" % (len(instances), len(slots)))
    # Banks by column from the west, the even bank of each column north
    for slot, instance in zip(slots, sorted(instances, key=bank_number)):
        slot["instance"] = instance
        slot["bank"] = bank_number(instance)
    pins = pin_placement(ports, die, channel)
    write_files(args.out, die, core, slots, channel, sram_size, pins, summary)

    core_w = core[2] - core[0]
    core_h = core[3] - core[1]
    print("floorplan: %d tie cells (%.0f um2), one a load" % (summary["tie_cells"], summary["tie_area"]))
    print("floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, cells %.0f um2 with scan and ties, "
          "SRAMs %.0f um2, utilisation %.1f%%, west end %.0f um"
          % (die[2], die[3], die[2] / die[3], core_w, core_h, summary["floorplan_area"], sram_area,
             100 * (summary["floorplan_area"] + sram_area) / (core_w * core_h), west_width))


if __name__ == "__main__":
    main()
