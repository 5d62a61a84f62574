import os
import re
import shutil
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


def create_via(block, name, boxes):
    # a via that the router generated in another session, made again from its boxes
    tech = block.getDataBase().getTech()
    via = block.findVia(name)
    if via is None:
        via = odb.dbVia_create(block, name)
        for layer, x1, y1, x2, y2 in boxes:
            odb.dbBox_create(via, tech.findLayer(layer), x1, y1, x2, y2)
    return via


# Untouched nets are held with their base wiring and patches. Nets that an earlier pass routed
# without a violation are held with that pass's wiring instead. The nets of this pass lose any
# wiring that they have.
def hold(block, route, patches, kept):
    tech = block.getDataBase().getTech()
    held = set()
    held_patches = 0
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if net.isSpecial():
            continue
        if name in route:
            # a freed net still has its base wiring in the edited layout, and is routed anew
            if wire is not None:
                odb.dbWire_destroy(wire)
            continue
        if name in kept:
            special = odb.dbSWire_create(net, "ROUTED")
            for shape in kept[name]["shapes"]:
                if shape[0] == "via":
                    via = tech.findVia(shape[1]) or create_via(block, shape[1], vias[shape[1]])
                    odb.dbSBox_create(special, via, shape[2], shape[3], "NONE")
                else:
                    odb.dbSBox_create(special, tech.findLayer(shape[0]), *shape[1:], "NONE")
            net_patches = kept[name]["patches"]
        elif wire is None:
            continue
        else:
            special = odb.dbSWire_create(net, "ROUTED")
            for shape in path_shapes(wire):
                if shape.isVia():
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(special, shape.getTechVia() or shape.getVia(), x, y, "NONE")
                else:
                    odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
            net_patches = patches.get(name, [])
        for layer, x1, y1, x2, y2 in net_patches:
            odb.dbSBox_create(special, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
            held_patches += 1
        if wire is not None:
            odb.dbWire_destroy(wire)
        net.setSpecial()
        held.add(name)
    return held, held_patches


# nets named in the router's violation report, and each violation's box (database units) and layer
def violation_report(path, dbu):
    names = set()
    boxes = []
    number = r"(-?[\d.]+)"
    box = re.compile(rf"bbox = \({number}, {number}\) - \({number}, {number}\) on Layer (\S+)")
    for line in open(path):
        if line.strip().startswith("srcs:"):
            names.update(word[4:] for word in line.split() if word.startswith("net:"))
        found = box.search(line)
        if found:
            corners = tuple(round(float(value) * dbu) for value in found.groups()[:4])
            boxes.append(corners + (found.group(5),))
    return names, boxes


def shape_layers(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getBlockVia()
        return {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    return {shape.getTechLayer().getName()}


# A held wire next to a violation can leave the router no legal way past it, though the report
# names only the free net. Held nets with a shape on the violation's layer within
# ECO_FREE_MARGIN_UM of it are freed for the next pass as well.
def held_near(block, held, boxes, margin):
    near = set()
    grown = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin, layer) for x1, y1, x2, y2, layer in boxes]
    for name in held:
        net = block.findNet(name)
        for special in net.getSWires():
            for shape in special.getWires():
                layers = shape_layers(shape)
                if any(layer in layers and shape.xMin() <= x2 and shape.xMax() >= x1
                       and shape.yMin() <= y2 and shape.yMax() >= y1 for x1, y1, x2, y2, layer in grown):
                    near.add(name)
                    break
            if name in near:
                break
    return near


# Each pass routes the free nets in a fresh scratch session. Where the router is left with
# violations, the held nets that it names or that pass near them are freed for the next pass, which
# the record then lists.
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


def encode_routing(net, words, rule_name, block):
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
            if block.findVia(word) is None and word not in vias:
                raise RuntimeError(f"{net.getName()}: unknown via {word}")
            encoder.addVia(create_via(block, word, vias.get(word, [])))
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


def def_vias(block):
    return {via.getName(): [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                            for box in via.getBoxes() if box.getTechLayer() is not None]
            for via in block.getVias()}


# Each pass routes its nets in a fresh scratch session, with every other net held. The first pass
# routes the touched nets. A net that a pass routes without a violation keeps that wiring and is held
# in later passes. The next pass routes again the nets that the violations name, and frees the held
# nets that they name or that pass near them, which the record then lists. The last pass holds every
# net that it does not route, so its router check covers the whole wiring.
patches = def_patches(edit_def)
free = set(touched)
route = set(touched)
kept = {}
vias = {}
antenna_nets = set()
unrouted = set()
passes = int(os.environ["ECO_ROUTE_PASSES"])
layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
for number in range(1, passes + 1):
    tech = Tech()
    for lef in os.environ["ECO_LEFS"].split():
        tech.readLef(lef)
    scratch = Design(tech)
    scratch.readDef(edit_def)
    scratch_block = scratch.getBlock()
    missing = sorted(name for name in route if scratch_block.findNet(name) is None)
    if missing:
        sys.exit(f"nets to route are not in the edited layout: {' '.join(missing)}")
    started = time.time()
    held, held_patches = hold(scratch_block, route, patches, kept)
    print(f"pass {number}: held {len(held)} nets and {held_patches} patches in {time.time() - started:.1f} s, "
          f"{len(route)} nets routed")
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
    named, boxes = violation_report(f"{report}_drc.rpt", scratch_block.getDbUnitsPerMicron())
    if len(boxes) < violations:
        sys.exit(f"pass {number}: {violations} router violations, but {len(boxes)} boxes read from the report")
    released = named & held
    if float(os.environ["ECO_FREE_MARGIN_UM"]) >= 0:
        margin = round(float(os.environ["ECO_FREE_MARGIN_UM"]) * scratch_block.getDbUnitsPerMicron())
        released |= held_near(scratch_block, held, boxes, margin)
    again = named & route
    # a pass with nothing freed and the same nets to route would repeat this one
    last = violations == 0 or number == passes or (not released and again == route)
    if last:
        again = set()

    # the nets that keep this pass's wiring
    pass_def = f"{routed_def}.pass{number}"
    scratch.writeDef(pass_def)
    text = open(pass_def).read()
    done = route - again
    pass_patches = def_patches(pass_def)
    for name, boxes_of_via in def_vias(scratch_block).items():
        if name in vias and vias[name] != boxes_of_via:
            sys.exit(f"pass {number}: via {name} differs from an earlier pass's via of that name")
        vias.setdefault(name, boxes_of_via)
    entries = net_entries(text, done)
    for name in done:
        net = scratch_block.findNet(name)
        unrouted.discard(name)
        if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.add(name)
        kept[name] = {"words": entries.get(name, []), "shapes": wire_shapes(net),
                      "patches": pass_patches.get(name, [])}
    antennas = int(scratch.evalTclString(f"check_antennas -report_file {report}_antennas_pass{number}.rpt"))
    if antennas:
        for name in sorted(done):
            if int(scratch.evalTclString(f"check_antennas -net {{{name}}}")):
                antenna_nets.add(name)
    print(f"pass {number}: {len(done)} nets keep this pass's wiring, {antennas} antenna violations")
    if last:
        break
    print(f"pass {number}: routed again: {' '.join(sorted(again))}")
    print(f"pass {number}: freed: {' '.join(sorted(released))}")
    for name in released:
        kept.pop(name, None)
    route = again | released
    free |= released


shutil.copyfile(pass_def, routed_def)
database = odb.dbDatabase.create()
odb.read_db(database, edit_odb)
block = database.getChip().getBlock()
copied = 0
differs = []
for name in sorted(free):
    net = block.findNet(name)
    routing, rule_name = routing_words(kept[name]["words"])
    if not routing:
        continue
    encode_routing(net, routing, rule_name, block)
    copied += 1
    if wire_shapes(net) != kept[name]["shapes"]:
        differs.append(name)

odb.write_db(database, routed_odb)
with open(os.environ["ECO_ROUTED_NETS"], "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(free)))
with open(f"{report}_summary.txt", "w") as summary:
    summary.write(f"passes {number}\n")
    summary.write(f"held nets in the last pass {len(held)}\n")
    summary.write(f"held patches {held_patches}\n")
    summary.write(f"touched nets {len(touched)}\n")
    summary.write(f"nets freed by violations {len(free - touched)} {' '.join(sorted(free - touched))}\n")
    summary.write(f"routed nets copied {copied}\n")
    summary.write(f"unrouted nets {len(unrouted)} {' '.join(sorted(unrouted))}\n")
    summary.write(f"copies that differ {len(differs)} {' '.join(differs)}\n")
    summary.write(f"router violations {violations}\n")
    summary.write(f"nets with antenna violations {len(antenna_nets)} {' '.join(sorted(antenna_nets))}\n")
print(open(f"{report}_summary.txt").read())
if unrouted or differs or violations or antenna_nets:
    sys.exit("metal route failed: see the summary above")
