import os
import re
import sys
import time

import odb
from openroad import Design, Tech

# The router moves neighbouring wires and clock trunks even when they are FIXED or dont_touch. So
# the edited layout is read a second time from its DEF, every untouched net becomes a special net
# whose shapes the router must leave alone, and only the touched nets are routed there. Their new
# wiring is then copied, from that DEF's text, into the edited database, which keeps everything else.
edit_odb = os.environ["ECO_EDIT_ODB"]
edit_def = os.environ["ECO_EDIT_DEF"]
routed_def = os.environ["ECO_ROUTED_DEF"]
routed_odb = os.environ["ECO_ROUTED_ODB"]
touched = set(open(os.environ["ECO_TOUCHED"]).read().split())
report = os.environ["ECO_ROUTE_REPORT"]


def path_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def wire_shapes(net):
    shapes = []
    if net.getWire() is None:
        return shapes
    for shape in path_shapes(net.getWire()):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            shapes.append(("via", via.getName()) + tuple(shape.getViaXY()))
        else:
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            shapes.append((shape.getTechLayer().getName(),) + box)
    return sorted(set(shapes))


# The path iterator leaves out the router's patches (RECT in the DEF), so they are read from the
# DEF's text and held as well.
def def_patches(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    patches = {}
    point = r"\(\s+(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s+\)"
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+" + point + r"\s+RECT\s+\(\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+\)")
    for entry in re.split(r"\n(?=\s*- )", text[start:end])[1:]:
        found = pattern.findall(entry)
        if not found:
            continue
        name = entry.split()[1]
        for layer, x, y, dx1, dy1, dx2, dy2 in found:
            if "*" in (x, y):
                raise RuntimeError(f"{name}: a patch at a relative point is not read")
            x, y = int(x), int(y)
            patches.setdefault(name, []).append((layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
    return patches


def hold(block, free, patches):
    tech = block.getDataBase().getTech()
    held = 0
    held_patches = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in free:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for shape in path_shapes(wire):
            if shape.isVia():
                x, y = shape.getViaXY()
                odb.dbSBox_create(special, shape.getTechVia() or shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
        for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
            odb.dbSBox_create(special, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
            held_patches += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    return held, held_patches


# nets named in the router's violation report
def violation_nets(path):
    names = set()
    for line in open(path):
        if line.strip().startswith("srcs:"):
            names.update(word[4:] for word in line.split() if word.startswith("net:"))
    return names


# Each pass routes the free nets in a fresh scratch session. Where the router is left with
# violations, the held nets that it names are freed for the next pass, which the record then lists.
patches = def_patches(edit_def)
free = set(touched)
passes = int(os.environ["ECO_ROUTE_PASSES"])
layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
for number in range(1, passes + 1):
    tech = Tech()
    for lef in os.environ["ECO_LEFS"].split():
        tech.readLef(lef)
    scratch = Design(tech)
    scratch.readDef(edit_def)
    scratch_block = scratch.getBlock()
    missing = sorted(name for name in free if scratch_block.findNet(name) is None)
    if missing:
        sys.exit(f"touched nets not in the edited layout: {' '.join(missing)}")
    started = time.time()
    held, held_patches = hold(scratch_block, free, patches)
    print(f"pass {number}: held {held} nets and {held_patches} patches in {time.time() - started:.1f} s, "
          f"{len(free)} nets free")
    for command in [
        f"set_routing_layers -signal {layers}",
        f"set_global_routing_layer_adjustment Metal2 {os.environ['GRT_ADJUST_METAL2']}",
        f"set_global_routing_layer_adjustment Metal3 {os.environ['GRT_ADJUST_METAL3']}",
        f"set_global_routing_layer_adjustment Metal4-Metal5 {os.environ['GRT_ADJUST_UPPER']}",
        "global_route -verbose",
        f"detailed_route -output_drc {report}_drc.rpt -droute_end_iter {os.environ['ECO_DRT_END_ITERATION']} -verbose 1",
    ]:
        scratch.evalTclString(command)
    violations = int(scratch.evalTclString("detailed_route_num_drvs"))
    print(f"pass {number}: {violations} router violations")
    released = {name for name in violation_nets(f"{report}_drc.rpt") - free
                if scratch_block.findNet(name) is not None and name not in ("VDD", "VSS")}
    if violations == 0 or not released or number == passes:
        break
    print(f"pass {number}: freed for the next pass: {' '.join(sorted(released))}")
    free |= released

antennas = int(scratch.evalTclString(f"check_antennas -report_file {report}_antennas.rpt"))
unrouted = sorted(name for name in free
                  if scratch_block.findNet(name).getWire() is None
                  and len(scratch_block.findNet(name).getITerms()) + len(scratch_block.findNet(name).getBTerms()) > 1)
scratch.writeDef(routed_def)


# copy of the touched nets' wiring, parsed from the routed DEF
def net_entries(text, names):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for entry in re.split(r"\n(?=\s*- )", text[start:end])[1:]:
        words = entry.split()
        name = words[1]
        if name in names:
            entries[name] = words
    return entries


def encode_routing(net, words, rule_name, block, scratch_block):
    tech = block.getDataBase().getTech()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    rule = [block.findNonDefaultRule(rule_name)] if rule_name else []
    position = 0
    x = y = None
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW") and position + 1 < len(words):
            layer = tech.findLayer(words[position + 1])
            if layer is None:
                raise RuntimeError(f"{net.getName()}: unknown layer {words[position + 1]}")
            position += 2
            path_rule = rule
            if words[position] == "TAPER":
                path_rule = []
                position += 1
            elif words[position] == "TAPERRULE":
                path_rule = [block.findNonDefaultRule(words[position + 1])]
                position += 2
            encoder.newPath(layer, "ROUTED", *path_rule)
            continue
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            position = close + 1
            continue
        if word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
            encoder.addRect(dx1, dy1, dx2, dy2)
            position += 7
            continue
        if word == "+" or word == ";":
            position += 1
            continue
        if word in ("ROUTED", "NEW", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "SOURCE", "TIMING", "NETLIST",
                    "DIST", "NONDEFAULTRULE", "MASK", "VIRTUAL", "STYLE"):
            raise RuntimeError(f"{net.getName()}: DEF keyword {word} is not copied")
        via = tech.findVia(word)
        if via is not None:
            encoder.addTechVia(via)
        else:
            via = block.findVia(word)
            if via is None:
                source = scratch_block.findVia(word)
                if source is None:
                    raise RuntimeError(f"{net.getName()}: unknown via {word}")
                via = odb.dbVia_create(block, word)
                for box in source.getBoxes():
                    odb.dbBox_create(via, tech.findLayer(box.getTechLayer().getName()),
                                     box.xMin(), box.yMin(), box.xMax(), box.yMax())
            encoder.addVia(via)
        position += 1
    encoder.end()


def routing_words(words):
    # the routing part of a net entry, without its connections and other attributes
    if "ROUTED" not in words:
        return [], None
    start = words.index("ROUTED")
    routing = words[start:]
    for keyword in ("USE", "SOURCE", "WEIGHT"):
        while keyword in routing and routing[routing.index(keyword) - 1] == "+":
            at = routing.index(keyword)
            del routing[at - 1:at + 2]
    rule_name = None
    if "NONDEFAULTRULE" in words:
        rule_name = words[words.index("NONDEFAULTRULE") + 1]
    return routing, rule_name


text = open(routed_def).read()
entries = net_entries(text, free)
database = odb.dbDatabase.create()
odb.read_db(database, edit_odb)
block = database.getChip().getBlock()
copied = 0
differs = []
for name in sorted(free):
    net = block.findNet(name)
    words = entries.get(name, [])
    routing, rule_name = routing_words(words)
    if not routing:
        continue
    encode_routing(net, routing, rule_name, block, scratch_block)
    copied += 1
    if wire_shapes(net) != wire_shapes(scratch_block.findNet(name)):
        differs.append(name)

odb.write_db(database, routed_odb)
with open(os.environ["ECO_ROUTED_NETS"], "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(free)))
with open(f"{report}_summary.txt", "w") as summary:
    summary.write(f"passes {number}\n")
    summary.write(f"held nets {held}\n")
    summary.write(f"held patches {held_patches}\n")
    summary.write(f"touched nets {len(touched)}\n")
    summary.write(f"nets freed by violations {len(free - touched)} {' '.join(sorted(free - touched))}\n")
    summary.write(f"routed nets copied {copied}\n")
    summary.write(f"unrouted touched nets {len(unrouted)} {' '.join(unrouted)}\n")
    summary.write(f"copies that differ {len(differs)} {' '.join(differs)}\n")
    summary.write(f"router violations {violations}\n")
    summary.write(f"antenna violations {antennas}\n")
print(open(f"{report}_summary.txt").read())
if unrouted or differs or violations or antennas:
    sys.exit("metal route failed: see the summary above")
