import os
import re
import sys

import odb

USAGE = "usage: openroad -python -exit scripts/check_floorplan.py xch_link|abaya_xch DATABASE(.odb|.def) [LEF ...]"

LINKS = ["xp", "xn", "yp", "yn"]
LINK_CORNER = {"xn": "NW", "xp": "NE", "yn": "SW", "yp": "SE"}

UTILIZATION_PCT = 58.0
# Repair and tap cells move the placed figure a little either way from the floorplan's.
UTILIZATION_TOLERANCE_PCT = 3.0
OUTLINE_RATIO = 1.2
OUTLINE_TOLERANCE = 0.06
CHANNEL_MAX_UM = 12.0
EDGE_INSET_UM = 5.0
# The inset is met to a placement site, which on ASAP7 is 0.054 um by 0.27 um.
EDGE_INSET_TOLERANCE_UM = 0.3
CHAIN_COUNT = {"xch_link": 28, "abaya_xch": 24}
CHAIN_MAX_FLOPS = 400
TOP_LAYER = {"xch_link": "M6", "abaya_xch": "M7"}
SLVT_MAX_PCT = 28.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Fillers, decaps and taps are left out of the count, since they switch nothing.
LOGIC_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
SRAM_PREFIXES = ("fakeram", "fakeregfile")
SRAM_ORIENTATIONS = ("R0", "MY")
LINK_ORIENTATION = {"N": "R0", "S": "MX"}

# Flops that stay off the chains: synchronizer first stages, reset synchronizers and rate mux flops
UNSCANNED_PATTERNS = ("sync_stage1", "rst_stage1_n", "rst_stage2_n", "r1_stage1", "r1_enable", "r2_stage1", "r2_enable")

failures = []


def report(ok, item, text):
    print(("pass " if ok else "FAIL ") + item + ": " + text)
    if not ok:
        failures.append(item)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


# DATABASE
def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        db = odb.read_db(db, path)
        return db
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    tech_lef = os.path.join(platform, "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    odb.read_lef(db, tech_lef)
    libs = []
    for lef in cell_lefs + lefs:
        libs.append(odb.read_lef(db, lef))
    odb.read_def(db.getTech(), path)
    return db


def master_kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("SDF"):
        return "scan_flop"
    if name.startswith("DFF"):
        return "flop"
    if name.startswith("DLL") or name.startswith("DHL"):
        return "latch"
    return "cell"


def outline(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def edge_of(block, box):
    die = block.getDieArea()
    distances = {
        "N": die.yMax() - box.yMax(),
        "S": box.yMin() - die.yMin(),
        "W": box.xMin() - die.xMin(),
        "E": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


# ROUTING LAYERS
def check_layers(block, level):
    tech = block.getDb().getTech()
    top = tech.findLayer(TOP_LAYER[level])
    highest = block.getMaxRoutingLayer()
    lowest = block.getMinRoutingLayer()
    names = []
    for number in (lowest, highest):
        layer = tech.findRoutingLayer(number) if number > 0 else None
        names.append(layer.getName() if layer else "unset")
    report(highest == top.getRoutingLevel() and 1 <= lowest <= 2, "routing_layers",
           "signal routing set to %s to %s, expected M1 or M2 to %s" % (names[0], names[1], TOP_LAYER[level]))
    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
                    high_pins.append(bterm.getName())
    report(not high_pins, "pin_layers", "%d signal pins above %s %s" % (len(high_pins), TOP_LAYER[level], high_pins[:5]))


# UTILIZATION AND OUTLINE
def check_partition_area(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        cell_area += master.getWidth() * master.getHeight()
    utilization = 100.0 * cell_area / (core.dx() * core.dy())
    report(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
           "%.1f%% of the core, target %.0f%% within %.0f points" % (utilization, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT))
    ratio = die.dx() / die.dy()
    report(abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE, "outline",
           "%.2f x %.2f um, %.2f:1 along the edge, target %.1f:1" % (um(block, die.dx()), um(block, die.dy()), ratio, OUTLINE_RATIO))


# VT MIX
def check_vt(block):
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in LOGIC_TYPES:
            continue
        match = VT_SUFFIX.search(master.getName())
        if match is None:
            unknown.add(master.getName())
            continue
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    share = 100.0 * counts["SL"] / cells if cells else 100.0
    report(cells > 0 and not unknown and share <= SLVT_MAX_PCT, "slvt_share",
           "%d of %d cells SLVT (%.1f%%), at most %.0f%%, with %d LVT and %d RVT%s"
           % (counts["SL"], cells, share, SLVT_MAX_PCT, counts["L"], counts["R"],
              ", masters of no known Vt %s" % sorted(unknown)[:5] if unknown else ""))


# PIN SIDES
def expected_side(level, name):
    if level == "xch_link":
        return "N" if name.startswith(("tx_", "rx_")) else "S"
    if name.startswith(("xn_", "xp_")):
        return "N"
    if name.startswith(("yn_", "yp_")):
        return "S"
    if name.startswith("loc_") or name in ("core_clk", "core_rst_n"):
        return "W"
    if name.startswith(("scan_in[", "scan_out[")):
        bit = int(name[name.index("[") + 1:-1])
        return "W" if 52 <= bit <= 79 or 108 <= bit <= 135 else "E"
    return "E"


def check_pin_sides(block, level):
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        if not bterm.getBPins() or box.dx() == 0 and box.dy() == 0 and box.xMin() == 0 and box.yMin() == 0:
            unplaced.append(bterm.getName())
            continue
        side = edge_of(block, box)
        if side != expected_side(level, bterm.getName()):
            wrong.append("%s on %s" % (bterm.getName(), side))
    report(not unplaced, "pins_placed", "%d pins without a place %s" % (len(unplaced), unplaced[:5]))
    report(not wrong, "pin_sides", "%d pins on the wrong edge %s" % (len(wrong), wrong[:5]))


# MACROS, PARTITIONS AND CHANNELS
def check_top_floorplan(block):
    die = block.getDieArea()
    hard = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    srams = [inst for inst in hard if inst.getMaster().getName().startswith(SRAM_PREFIXES)]
    links = {inst.getName(): inst for inst in hard if inst.getMaster().getName() == "xch_link"}

    turned = ["%s %s" % (inst.getName(), inst.getOrient()) for inst in srams if inst.getOrient() not in SRAM_ORIENTATIONS]
    report(len(srams) == 15 and not turned, "macro_orientation",
           "%d SRAM macros, %d not in R0 or MY %s" % (len(srams), len(turned), turned[:5]))

    for link in LINKS:
        inst = links.get("u_link_" + link)
        if inst is None:
            report(False, "partition_" + link, "u_link_%s is missing" % link)
            continue
        box = outline(inst)
        corner = ("N" if box.yCenter() > die.yCenter() else "S") + ("E" if box.xCenter() > die.xCenter() else "W")
        side = corner[0]
        inset = die.yMax() - box.yMax() if side == "N" else box.yMin() - die.yMin()
        report(corner == LINK_CORNER[link] and inst.getOrient() == LINK_ORIENTATION[side]
               and abs(um(block, inset) - EDGE_INSET_UM) <= EDGE_INSET_TOLERANCE_UM,
               "partition_" + link,
               "%s, %s, outer edge %.2f um inside the die, expected %s, %s, %.1f um"
               % (corner, inst.getOrient(), um(block, inset), LINK_CORNER[link], LINK_ORIENTATION[side], EDGE_INSET_UM))

    # A channel is the free gap between a partition and a partition or macro that faces it.
    boxes = {inst.getName(): outline(inst) for inst in hard}
    wide = []
    for name in links:
        for other in boxes:
            if other == name:
                continue
            width, gap = facing_gap(boxes[name], boxes[other])
            if gap is None:
                continue
            blocked = any(interiors_overlap(box, gap) for key, box in boxes.items() if key not in (name, other))
            if not blocked and um(block, width) > CHANNEL_MAX_UM:
                wide.append("%s to %s %.1f um" % (name, other, um(block, width)))
    report(not wide, "channels", "%d channels wider than %.0f um %s" % (len(wide), CHANNEL_MAX_UM, sorted(set(wide))[:6]))


def interiors_overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def facing_gap(first, second):
    if first.xMin() < second.xMax() and second.xMin() < first.xMax():
        low, high = sorted((first, second), key=lambda box: box.yMin())
        if high.yMin() < low.yMax():
            return None, None
        left = max(first.xMin(), second.xMin())
        right = min(first.xMax(), second.xMax())
        return high.yMin() - low.yMax(), odb.Rect(left, low.yMax(), right, high.yMin())
    if first.yMin() < second.yMax() and second.yMin() < first.yMax():
        left, right = sorted((first, second), key=lambda box: box.xMin())
        if right.xMin() < left.xMax():
            return None, None
        bottom = max(first.yMin(), second.yMin())
        top = min(first.yMax(), second.yMax())
        return right.xMin() - left.xMax(), odb.Rect(left.xMax(), bottom, right.xMin(), top)
    return None, None


# KEEP-OUTS
def check_keepouts(block):
    keepouts = []
    bare = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = outline(inst)
        halo = inst.getHalo()
        if halo is None and inst.getMaster().getName().startswith(SRAM_PREFIXES):
            bare.append(inst.getName())
        if halo is not None:
            box = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        keepouts.append((inst.getName(), box))
    report(not bare, "keepouts_set", "%d SRAM macros without a halo %s" % (len(bare), bare[:5]))
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = outline(inst)
        for name, keepout in keepouts:
            if interiors_overlap(box, keepout):
                intruders.append("%s in %s" % (inst.getName(), name))
                break
    report(not intruders, "keepouts", "%d cells inside a macro keep-out %s" % (len(intruders), intruders[:5]))


# SCAN CHAINS
def next_stages(net, seen):
    # Follow the chain through repair buffers and inverters to the next scan input, latch or port.
    found = []
    if net is None:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        kind = master_kind(inst.getMaster())
        pin = iterm.getMTerm().getName()
        if kind == "scan_flop" and pin == "SI":
            found.append(("flop", inst))
        elif kind == "latch" and pin == "D":
            found.append(("latch", inst))
        elif kind == "macro" and pin.startswith("scan_in"):
            found.append(("block", iterm))
        elif kind == "cell" and inst.getName() not in seen:
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(outputs) == 1 and len(inputs) == 1:
                seen.add(inst.getName())
                found.extend(next_stages(outputs[0].getNet(), seen))
    return found


def output_net(inst):
    for name in ("QN", "Q"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def check_chains(block, level):
    chain_ports = range(CHAIN_COUNT[level])
    on_chain = {}
    lengths = []
    broken = []
    for index in chain_ports:
        start = block.findBTerm("scan_in[%d]" % index)
        if start is None:
            broken.append("scan_in[%d] missing" % index)
            continue
        net = start.getNet()
        flops = 0
        previous = None
        ended = None
        for _ in range(4 * CHAIN_MAX_FLOPS):
            stages = next_stages(net, set())
            if len(stages) != 1:
                ended = "%d next stages after %s" % (len(stages), previous or "the port")
                break
            kind, item = stages[0]
            if kind == "port":
                if item.getName() != "scan_out[%d]" % index:
                    ended = "ends at %s" % item.getName()
                elif previous and "sync_stage1" in previous:
                    ended = "ends on a synchronizer first stage"
                else:
                    ended = "ok"
                break
            if kind == "block":
                ended = "enters %s" % item.getInst().getName()
                break
            name = item.getName()
            if name in on_chain:
                ended = "meets %s twice" % name
                break
            on_chain[name] = index
            if kind == "flop":
                flops += 1
            previous = name
            net = output_net(item)
        if ended != "ok":
            broken.append("chain %d %s" % (index, ended))
        lengths.append(flops)
    report(not broken, "chains", "%d of %d chains not stitched from scan_in to scan_out %s" % (len(broken), CHAIN_COUNT[level], broken[:4]))
    longest = max(lengths) if lengths else 0
    report(longest <= CHAIN_MAX_FLOPS, "chain_length", "longest chain %d flops, at most %d" % (longest, CHAIN_MAX_FLOPS))

    missing = []
    unscanned = []
    for inst in block.getInsts():
        kind = master_kind(inst.getMaster())
        if kind == "scan_flop" and inst.getName() not in on_chain:
            missing.append(inst.getName())
        if kind == "flop" and not any(pattern in inst.getName() for pattern in UNSCANNED_PATTERNS):
            unscanned.append(inst.getName())
    report(not missing, "chain_cover", "%d scan flops on no chain %s" % (len(missing), missing[:5]))
    report(not unscanned, "flops_scanned", "%d flops left without scan that are not synchronizer, reset or rate mux flops %s"
           % (len(unscanned), unscanned[:5]))

    if level == "abaya_xch":
        # Scan bits 24 to 135 pass straight to the partitions, 28 each in the order xp, xn, yp, yn.
        wrong = []
        for number, link in enumerate(LINKS):
            inst = block.findInst("u_link_" + link)
            for bit in range(CHAIN_COUNT["xch_link"]):
                top_bit = CHAIN_COUNT["abaya_xch"] + CHAIN_COUNT["xch_link"] * number + bit
                for port, pin, direction in (("scan_in", "scan_in", "in"), ("scan_out", "scan_out", "out")):
                    bterm = block.findBTerm("%s[%d]" % (port, top_bit))
                    iterm = inst.findITerm("%s[%d]" % (pin, bit)) if inst else None
                    if bterm is None or iterm is None or not reaches(bterm, iterm, direction):
                        wrong.append("%s[%d]" % (port, top_bit))
        report(not wrong, "partition_chains", "%d partition scan bits not joined to their top ports %s" % (len(wrong), wrong[:5]))


def reaches(bterm, iterm, direction):
    if direction == "in":
        return any(kind == "block" and item.getInst().getName() == iterm.getInst().getName()
                   and item.getMTerm().getName() == iterm.getMTerm().getName() for kind, item in next_stages(bterm.getNet(), set()))
    return any(kind == "port" and item.getName() == bterm.getName() for kind, item in next_stages(iterm.getNet(), set()))


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in TOP_LAYER:
        print(USAGE)
        sys.exit(2)
    level = sys.argv[1]
    path = sys.argv[2]
    if not os.path.exists(path):
        print("FAIL database: there is no %s" % path)
        sys.exit(1)
    db = load(path, sys.argv[3:])
    block = db.getChip().getBlock()
    if block.getName() != level:
        report(False, "design", "the database holds %s, not %s" % (block.getName(), level))

    check_layers(block, level)
    check_vt(block)
    check_pin_sides(block, level)
    if level == "xch_link":
        check_partition_area(block)
    else:
        check_top_floorplan(block)
        check_keepouts(block)
    check_chains(block, level)

    if failures:
        print("FLOORPLAN FAIL %s: %s" % (level, ", ".join(failures)))
        sys.exit(1)
    print("FLOORPLAN PASS %s" % level)


main()
