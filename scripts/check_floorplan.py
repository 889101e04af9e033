# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================
#
# Run under OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py --placed 3_place.odb \
#       --floorplan 2_floorplan.odb --chains scan_chains.json --config flow/config.mk

import argparse
import fnmatch
import json
import os
import re
import sys

import odb

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILISATION     = 52.0           # percent, cells and macros over the core
UTILISATION_TOL = 0.5            # points, at the floorplan of the RTL freeze
ASPECT          = 4.0
ASPECT_TOL      = 0.02
HALO            = 40.0
CHANNEL         = 160.0          # least channel width, between the first and second column
CLOCK_OFFSET    = 80.0           # core_clk from the middle of the south edge, at most
SRAM_COUNT      = 8
LANE_CHAINS     = 4
CORE_CHAINS     = 8
CORE_BALANCE    = 0.10           # longest core chain over the shortest, less one
TOP_SIGNAL      = "Metal5"
CHIP_LAYER      = "TopMetal2"
SUPPLY_LAYER    = "TopMetal1"

SIDES = [
    ("lane*", "west"),
    ("host_*", "south"), ("core_clk", "south"), ("core_rst_n", "south"),
    ("test_mode", "south"), ("scan_en", "south"), ("scan_in*", "south"), ("scan_out*", "south"),
    ("tx_*", "north"),
]

failures = []
passed = []


def report(ok, item, detail):
    print("%s  %-22s %s" % ("pass" if ok else "FAIL", item, detail))
    if ok:
        passed.append(item)
    else:
        failures.append(item)


# Items listed as misses in the pending list, under floorplan_ITEM
def listed_items(path):
    items = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].startswith("floorplan_"):
                items.add(words[0][len("floorplan_"):])
    return items


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        libs = [odb.read_lef(db, lef) for lef in lefs]
        odb.read_def(db.getTech(), path)
        if not libs:
            sys.exit("check_floorplan: a DEF needs --lef files")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("check_floorplan: no design in %s" % path)
    return db, chip.getBlock()


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        included = re.match(r"\s*-?include\s+\$\(FLOW_DIR\)/(\S+)\s*$", line)
        if included:
            read_config(os.path.join(os.path.dirname(path), included.group(1)), settings)
            continue
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = " ".join(found.group(2).split())
    return settings


def cluster_size(settings):
    if "CTS_CLUSTER_SIZE" in settings:
        return int(settings["CTS_CLUSTER_SIZE"])
    found = re.search(r"-sink_clustering_size\s+(\d+)", settings.get("CTS_ARGS", ""))
    return int(found.group(1)) if found else 99


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(block):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report(abs(ratio - ASPECT) <= ASPECT * ASPECT_TOL, "outline",
           "die %.2f x %.2f um, %.3f:1, long side east-west" % (width, height, ratio))


def utilisation(block):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return 100.0 * used / core_area


def sram_instances(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]


def signal_pin_side(block, inst):
    # Side of the instance that its signal pins lie on, after orientation
    box = box_um(block, inst.getBBox())
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        ys.append(microns(block, (shape.yMin() + shape.yMax()) / 2))
    mean = sum(ys) / len(ys)
    return "south" if mean - box[1] < box[3] - mean else "north"


def check_macros(block):
    core = box_um(block, block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    srams = sram_instances(block)
    report(len(srams) == SRAM_COUNT, "sram count", "%d instances of %s" % (len(srams), SRAM))
    rows = {"north": [], "south": []}
    for inst in srams:
        box = box_um(block, inst.getBBox())
        rows["north" if (box[1] + box[3]) / 2 > middle else "south"].append((box[0], inst, box))

    wanted = {"north": ("R0", "south"), "south": ("MX", "north")}
    for row, members in rows.items():
        members.sort(key=lambda item: item[0])
        orient, facing = wanted[row]
        names = ["%s %s pins %s" % (inst.getName(), inst.getOrient(), signal_pin_side(block, inst))
                 for _, inst, _ in members]
        good = len(members) == SRAM_COUNT // 2 and all(
            inst.getOrient() == orient and signal_pin_side(block, inst) == facing
            for _, inst, _ in members)
        report(good, "%s row" % row, "; ".join(names) or "empty")
        if len(members) != SRAM_COUNT // 2:
            continue
        gaps = [members[k + 1][2][0] - members[k][2][2] for k in range(len(members) - 1)]
        east = core[2] - members[-1][2][2]
        die = box_um(block, block.getDieArea())
        middle = (die[0] + die[2]) / 2
        centre = (members[0][2][2] + members[1][2][0]) / 2
        report(gaps[0] >= CHANNEL - 1.0 and abs(centre - middle) <= CLOCK_OFFSET and east < 5.0,
               "%s channel" % row,
               "gaps %s um, channel after the first SRAM, centred %.1f um from the middle, "
               "%.1f um from the east edge"
               % (", ".join("%.1f" % gap for gap in gaps), centre - middle, east))
    return rows


def check_keepouts(block, srams, legal):
    halos = []
    for inst in srams:
        box = box_um(block, inst.getBBox())
        halos.append((box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO))
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for halo in halos:
            if box[0] < halo[2] - 0.01 and box[2] > halo[0] + 0.01 and box[1] < halo[3] - 0.01 and box[3] > halo[1] + 0.01:
                inside.append(inst.getName())
                break
    set_halos = []
    for inst in srams:
        halo = inst.getHalo()
        if halo is not None:
            edges = [microns(block, value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
            if min(edges) >= HALO - 0.01:
                set_halos.append(inst.getName())
    report(len(set_halos) == len(srams), "halo settings",
           "%d of %d SRAMs carry a %.0f um placement halo" % (len(set_halos), len(srams), HALO))
    if not legal:
        print("note  %-22s cells in the halos are not counted on a global placement, which is not yet legalised"
              % "halos")
        check_channel_blockages(block)
        return
    report(not inside, "halos", "%d cells within %.0f um of an SRAM%s"
           % (len(inside), HALO, (": " + ", ".join(inside[:5])) if inside else ""))
    check_channel_blockages(block)


def check_channel_blockages(block):
    soft = [b for b in block.getBlockages() if b.isSoft()]
    report(len(soft) >= 2, "channel blockages", "%d soft placement blockages" % len(soft))


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    box = box_um(block, bterm.getBBox())
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1],
                 "north": die[3] - box[3]}
    return min(distances, key=distances.get), box


def check_pins(block, rows):
    channels = {}
    for row, members in rows.items():
        if len(members) == SRAM_COUNT // 2:
            channels[row] = (members[0][2][2], members[1][2][0])
    wrong = []
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            wrong.append("%s unplaced" % name)
            continue
        side, box = pin_side(block, bterm)
        placed[name] = (side, box)
        wanted = next((want for pattern, want in SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            wrong.append("%s has no side" % name)
        elif side != wanted:
            wrong.append("%s on the %s side" % (name, side))
        elif wanted in channels:
            low, high = channels[wanted]
            if not (low <= box[0] and box[2] <= high):
                wrong.append("%s outside the %s channel" % (name, wanted))
    report(not wrong, "pin sides", "%d pins; %s" % (len(placed), "; ".join(wrong[:6]) or "all in place"))

    # The top brings core_clk to the middle of the south edge
    die = box_um(block, block.getDieArea())
    middle = (die[0] + die[2]) / 2
    if "core_clk" in placed:
        side, box = placed["core_clk"]
        offset = (box[0] + box[2]) / 2 - middle
        report(side == "south" and abs(offset) <= CLOCK_OFFSET, "core_clk position",
               "%s edge, x = %.2f um, %.1f um from the middle (%.2f um), at most %.0f"
               % (side, (box[0] + box[2]) / 2, offset, middle, CLOCK_OFFSET))
    else:
        report(False, "core_clk position", "core_clk not placed")

    # Lane groups in the pad bank's order, lane 0 at the north
    problems = []
    west = sorted(((box[1], name) for name, (side, box) in placed.items() if side == "west"), reverse=True)
    order = [name for _, name in west]
    wanted = []
    for lane in range(4):
        data = ["lane%d_data[%d]" % (lane, bit) for bit in range(11, -1, -1)]
        wanted += data[:6] + ["lane%d_clk" % lane] + data[6:] + ["lane%d_frame" % lane, "lane%d_rst_n" % lane]
    for position, (found, want) in enumerate(zip(order, wanted), start=1):
        if found != want:
            problems.append("position %d from the north holds %s, not %s" % (position, found, want))
            break
    if len(order) != len(wanted):
        problems.append("%d pins on the west edge, not %d" % (len(order), len(wanted)))
    report(not problems, "lane pin order", "; ".join(problems) or "60 pins in the pad bank's order from the north")


def check_layers(block, settings):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_SIGNAL).getRoutingLevel()
    high = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.append(net.getName())
                break
    configured = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report(configured == ("Metal2", TOP_SIGNAL) and not high, "signal layers",
           "flow Metal2 to %s as set, %d signal nets above %s" % (configured[1], len(high), TOP_SIGNAL))

    chip_shapes = 0
    supply_pins = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getName() == CHIP_LAYER:
                    chip_shapes += 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == CHIP_LAYER:
                    chip_shapes += 1
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_pins.add((bterm.getName(), box.getTechLayer().getName()))
    report(chip_shapes == 0, "no %s" % CHIP_LAYER, "%d shapes on %s" % (chip_shapes, CHIP_LAYER))
    layers = sorted(set(layer for _, layer in supply_pins))
    report(layers == [SUPPLY_LAYER], "supply pins", "on %s" % (", ".join(layers) or "no layer"))


def check_settings(settings):
    problems = []
    if settings.get("MACRO_PLACE_HALO", "").split() != ["%g" % HALO, "%g" % HALO]:
        problems.append("MACRO_PLACE_HALO %s" % settings.get("MACRO_PLACE_HALO"))
    if cluster_size(settings) > 8:
        problems.append("tree leaf clusters of %d" % cluster_size(settings))
    if "decap" in settings.get("FILL_CELLS", "decap"):
        problems.append("FILL_CELLS %s" % settings.get("FILL_CELLS"))
    if settings.get("CORNERS", "").split() != ["slow", "fast"]:
        problems.append("CORNERS %s" % settings.get("CORNERS"))
    report(not problems, "flow settings", "; ".join(problems) or "halo, clusters, fill and corners as planned")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

DRIVERS = {}


def through_buffers(iterm_or_net, block):
    # The driver of a net, past buffers that repair may have inserted. A net
    # such as scan_en reaches every flop, so each net is traced once.
    key = iterm_or_net.getId() if iterm_or_net is not None else None
    if key in DRIVERS:
        return DRIVERS[key]
    DRIVERS[key] = trace_driver(iterm_or_net)
    return DRIVERS[key]


def trace_driver(iterm_or_net):
    net = iterm_or_net
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return (None, None)
        inst = driver.getInst()
        if inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = inst.findITerm("A").getNet()
            continue
        return ("pin", "%s/%s" % (inst.getName(), driver.getMTerm().getName()))
    return (None, None)


def output_source(block, port):
    bterm = block.findBTerm(port)
    net = bterm.getNet() if bterm else None
    return through_buffers(net, block) if net else (None, None)


def check_chains(block, path):
    with open(path) as handle:
        chains = json.load(handle)["chains"]
    report(len(chains) == LANE_CHAINS + CORE_CHAINS, "chain count", "%d chains" % len(chains))

    clocks = [chain["clock"] for chain in chains]
    wanted = ["lane%d_clk" % k for k in range(LANE_CHAINS)] + ["core_clk"] * CORE_CHAINS
    report(clocks == wanted, "chain domains", ", ".join("%d:%s" % (c["chain"], c["clock"]) for c in chains))

    core = [chain["length"] for chain in chains if chain["clock"] == "core_clk"]
    spread = max(core) / min(core) - 1 if core and min(core) else 1.0
    report(spread <= CORE_BALANCE, "core balance",
           "%d to %d flops, %.1f%% apart" % (min(core or [0]), max(core or [0]), 100 * spread))

    ends = [chain["flops"][-1]["name"] for chain in chains if chain["flops"]]
    bad = [name for name in ends if re.search(r"sync_stage1", name)]
    report(not bad, "chain ends", "no chain ends on a synchronizer's first stage"
           if not bad else ", ".join(bad))

    # Every scan flop on one chain, and the chain wired as written
    names = {}
    for chain in chains:
        for flop in chain["flops"]:
            names[flop["name"]] = chain["chain"]
    broken = []
    scan_flops = 0
    for inst in block.getInsts():
        if inst.getMaster().findMTerm("SCD") is None:
            continue
        scan_flops += 1
        if inst.getName().replace("\\", "") not in names:
            broken.append("%s on no chain" % inst.getName())
        enable = through_buffers(inst.findITerm("SCE").getNet(), block) if inst.findITerm("SCE").getNet() else None
        if enable != ("port", "scan_en"):
            broken.append("%s SCE from %s" % (inst.getName(), enable))
    for chain in chains:
        previous = ("port", chain["scan_in"])
        for flop in chain["flops"]:
            inst = block.findInst(flop["name"]) or block.findInst(re.sub(r"([\[\]])", r"\\\1", flop["name"]))
            if inst is None:
                broken.append("%s not in the design" % flop["name"])
                break
            net = inst.findITerm("SCD").getNet()
            source = through_buffers(net, block) if net else (None, None)
            if source != previous:
                broken.append("chain %d at %s: SCD from %s" % (chain["chain"], flop["name"], source[1]))
                break
            previous = ("pin", "%s/Q" % inst.getName())
        else:
            if output_source(block, chain["scan_out"]) != previous:
                broken.append("chain %d: %s not driven by its last flop" % (chain["chain"], chain["scan_out"]))
    report(not broken and scan_flops == len(names), "chain wiring",
           "%d scan flops, %d on chains%s" % (scan_flops, len(names), ("; " + "; ".join(broken[:4])) if broken else ""))


def check_macro_legality(block, srams):
    core = box_um(block, block.getCoreArea())
    grid = 0.005
    problems = []
    boxes = []
    for inst in srams:
        box = box_um(block, inst.getBBox())
        name = inst.getName()
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append("%s outside the core" % name)
        if any(abs(value / grid - round(value / grid)) > 1e-3 for value in box[:2]):
            problems.append("%s off the %.3f um grid" % (name, grid))
        if not inst.isFixed():
            problems.append("%s not fixed" % name)
        for other, other_box in boxes:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                problems.append("%s overlaps %s" % (name, other))
        boxes.append((name, box))
    report(not problems and len(srams) == SRAM_COUNT, "macro legality",
           "; ".join(problems[:6]) or "%d SRAMs inside the core, fixed, on grid, no overlap" % len(srams))


def check_supplies(block):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("POWER", "GROUND"):
                unconnected.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
    report(not unconnected, "supply connections",
           "%d unconnected%s" % (len(unconnected), (": " + ", ".join(unconnected[:5])) if unconnected else ""))


def main():
    parser = argparse.ArgumentParser(description="Placed design against the floorplan and scan targets")
    parser.add_argument("--placed", required=True, help="placed database (.odb) or DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan database, for the starting utilisation")
    parser.add_argument("--chains", required=True, help="scan_chains.json written by the stitch")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is a global placement: halo settings are checked in place of cell positions")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          os.pardir, "signoff", "pending"),
                        help="pending list, whose floorplan_ITEM rows are listed misses")
    args = parser.parse_args()
    listed = listed_items(args.pending)

    lefs = args.lef or [os.path.join(PLATFORM_DIR, "lef", name)
                        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", SRAM + ".lef")]
    settings = read_config(args.config)
    _, block = load(args.placed, lefs)

    _, start = load(args.floorplan, lefs)
    value = utilisation(start)
    report(abs(value - UTILISATION) <= UTILISATION_TOL, "utilisation",
           "%.1f%% at the floorplan, target %.0f%%" % (value, UTILISATION))
    print("      %-22s %.1f%% placed" % ("utilisation", utilisation(block)))

    check_outline(block)
    rows = check_macros(block)
    check_keepouts(block, sram_instances(block), not args.global_placement)
    check_macro_legality(block, sram_instances(block))
    check_supplies(block)
    check_pins(block, rows)
    check_layers(block, settings)
    check_settings(settings)
    check_chains(block, args.chains)

    stale = sorted(item for item in listed if item in passed and item not in failures)
    unlisted = [item for item in failures if item not in listed]
    if stale:
        print("check_floorplan: FAIL (listed in %s but passed: %s)" % (args.pending, ", ".join(stale)))
        sys.exit(1)
    if unlisted:
        print("check_floorplan: FAIL (%s)" % ", ".join(unlisted))
        sys.exit(1)
    if failures:
        print("check_floorplan: PASS with listed misses (%s)" % ", ".join(sorted(set(failures))))
        return
    print("check_floorplan: PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print("check_floorplan: FAIL (%s: %s)" % (type(error).__name__, error))
        sys.exit(1)
