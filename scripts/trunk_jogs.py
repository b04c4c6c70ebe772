# Where clock trunk wiring leaves the trunk layers: openroad -python scripts/trunk_jogs.py DB REPORT [PICTURES]
#
# Reads a routed database. A trunk is a net with the trunk rule. Its wiring below Metal4 counts apart as a stub where
# the centre line lies within the footprints of the cells on the net grown by 1.0 um (a macro's or partition's pin
# shape, a port's pin), as the trunk check reads it; the rest is a jog. Each jog is put in a class by its distance
# from the nearest footprint: pin access within 5 um, mid-route beyond. For the ten nets with the most jog length,
# the report lists each jog and, at the preferred access point of each pin that a jog serves, the other nets'
# wiring and the supply vias within the trunk rule's half width and spacing on Metal2 to Metal4 of the final
# layout. PICTURES, if given, receives the shapes around three of those pins as JSON for scripts/trunk_pictures.py.
import collections
import json
import sys

import odb

if len(sys.argv) < 3:
    sys.exit("usage: trunk_jogs.py DB REPORT [PICTURES]")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
if db.getChip() is None:
    sys.exit(f"no design in {sys.argv[1]}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
reach = int(1.0 * dbu)
lower = ("Metal1", "Metal2", "Metal3")
bucket = 5 * dbu
out = open(sys.argv[2], "w")


def say(line=""):
    print(line)
    out.write(line + "\n")


def box(o):
    return (o.xMin(), o.yMin(), o.xMax(), o.yMax())


def grow(b, g):
    return (b[0] - g, b[1] - g, b[2] + g, b[3] + g)


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3], 0)


def shapes_of(net):
    """(layer or 'via', rectangle) of each shape of a net's wiring"""
    found = []
    if net.getWire() is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            s = shape.shape
            found.append(("via" if s.isVia() else s.getTechLayer().getName(), box(s)))
    return found


def centre_line(r):
    """The drawn shape less half its width at each end"""
    half = min(r[2] - r[0], r[3] - r[1]) // 2
    if r[2] - r[0] >= r[3] - r[1]:
        return (r[0] + half, r[1], r[2] - half, r[3])
    return (r[0], r[1] + half, r[2], r[3] - half)


def covered(r, boxes):
    x1, y1, x2, y2 = r
    horizontal = x2 - x1 >= y2 - y1
    cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
    spans = sorted((b[0], b[2]) if horizontal else (b[1], b[3]) for b in boxes
                   if (horizontal and b[1] <= cy <= b[3]) or (not horizontal and b[0] <= cx <= b[2]))
    low, high = (x1, x2) if horizontal else (y1, y2)
    for span in spans:
        if span[0] > low:
            break
        low = max(low, span[1])
    return low >= high


trunks = [n for n in block.getNets() if n.getNonDefaultRule() is not None]
if not trunks:
    sys.exit(f"no net with the trunk rule in {sys.argv[1]}")
rule = trunks[0].getNonDefaultRule()
records = []
for net in trunks:
    terms = []
    for t in net.getITerms():
        inst = t.getInst()
        footprint = box(t.getBBox()) if inst.getMaster().isBlock() else box(inst.getBBox())
        kind = "driver" if t.isOutputSignal() else "load"
        terms.append(dict(kind=kind, inst=inst.getName(), master=inst.getMaster().getName(),
                          pin=t.getMTerm().getName(), footprint=footprint, iterm=t))
    for b in net.getBTerms():
        for p in b.getBPins():
            terms.append(dict(kind="port", inst=b.getName(), master="port", pin="", footprint=box(p.getBBox()),
                              iterm=None))
    boxes = [grow(t["footprint"], reach) for t in terms]
    shapes = shapes_of(net)
    jogs = []
    for layer, r in shapes:
        if layer not in lower:
            continue
        line = centre_line(r)
        if covered(line, boxes):
            continue
        distance, nearest = min(((gap(line, t["footprint"]), i) for i, t in enumerate(terms)))
        jogs.append(dict(layer=layer, rect=r, length=max(line[2] - line[0], line[3] - line[1]) / dbu,
                         term=nearest, out_by=distance / dbu))
    if jogs:
        upper = any(layer in ("Metal4", "Metal5") for layer, r in shapes)
        records.append(dict(net=net, name=net.getName(), jogs=jogs, terms=terms, upper=upper,
                            length=sum(j["length"] for j in jogs)))
records.sort(key=lambda r: (-r["length"], r["name"]))

say(f"trunk jogs of {block.getName()} in {sys.argv[1]}")
say(f"{len(records)} of {len(trunks)} trunk nets have wiring below Metal4 outside the stubs, "
    f"{sum(r['length'] for r in records):.1f} um in all")
classes = collections.Counter()
lengths = collections.Counter()
layers = collections.Counter()
pins = collections.Counter()
for r in records:
    kinds = set()
    for j in r["jogs"]:
        kind = "mid-route" if j["out_by"] > 5.0 else "pin access"
        kinds.add(kind)
        lengths[kind] += j["length"]
        layers[j["layer"]] += j["length"]
        if kind == "pin access":
            pins[r["terms"][j["term"]]["kind"]] += 1
    classes["wholly below Metal4" if not r["upper"] else " and ".join(sorted(kinds))] += 1
say("nets by class:")
for kind, count in sorted(classes.items(), key=lambda c: -c[1]):
    say(f"  {count:4d}  {kind}")
say("jog length by class: " + ", ".join(f"{k} {v:.1f} um" for k, v in sorted(lengths.items())))
say("jog length by layer: " + ", ".join(f"{k} {v:.1f} um" for k, v in sorted(layers.items())))
say("pin access jogs by the pin they serve: " + ", ".join(f"{k} {v}" for k, v in sorted(pins.items())))

# Other nets' wiring and the supply vias near the pins of the ten worst nets
near = set()
for r in records[:10]:
    for t in r["terms"]:
        f = grow(t["footprint"], 10 * dbu)
        for bx in range(f[0] // bucket, f[2] // bucket + 1):
            for by in range(f[1] // bucket, f[3] // bucket + 1):
                near.add((bx, by))
buckets = collections.defaultdict(list)


def add(layer, r, owner):
    cells = [(bx, by) for bx in range(r[0] // bucket, r[2] // bucket + 1)
             for by in range(r[1] // bucket, r[3] // bucket + 1)]
    if any(c in near for c in cells):
        for c in cells:
            buckets[c].append((layer, r, owner))


for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for s in swire.getWires():
                if s.isVia():
                    via = s.getTechVia() or s.getBlockVia()
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        add(layer.getName(), box(s), ("supply via", net.getName()))
                else:
                    add(s.getTechLayer().getName(), box(s), ("supply", net.getName()))
        continue
    kind = "trunk" if net.getNonDefaultRule() is not None else "clock leaf" if net.getSigType() == "CLOCK" else "signal"
    for layer, r in shapes_of(net):
        if layer != "via":
            add(layer, r, (kind, net.getName()))

causes = collections.Counter()
windows = []
for r in records[:10]:
    say()
    say(f"{r['name']}: {r['length']:.1f} um below Metal4 outside the stubs")
    served = collections.defaultdict(list)
    for j in r["jogs"]:
        t = r["terms"][j["term"]]
        served[j["term"]].append(j)
        say(f"  {j['layer']} {j['length']:6.2f} um at the {t['kind']} {t['inst']}/{t['pin']} ({t['master']}), "
            f"{j['out_by']:.2f} um outside its footprint")
    for index, js in sorted(served.items()):
        t = r["terms"][index]
        if t["iterm"] is None:
            say(f"  port {t['inst']}: pin on {', '.join(sorted({j['layer'] for j in js}))} side")
            causes["port pin"] += 1
            continue
        points = []
        transform = t["iterm"].getInst().getTransform()
        for ap in t["iterm"].getPrefAccessPoints():
            p = odb.Point(*ap.getPoint()) if isinstance(ap.getPoint(), (list, tuple)) else ap.getPoint()
            transform.apply(p)
            points.append((p.x(), p.y()))
        if not points:
            f = t["footprint"]
            points.append(((f[0] + f[2]) // 2, (f[1] + f[3]) // 2))
        x, y = points[0]
        found = collections.defaultdict(set)
        for layer in ("Metal2", "Metal3", "Metal4"):
            layer_rule = rule.getLayerRule(tech.findLayer(layer))
            half = layer_rule.getWidth() // 2 + layer_rule.getSpacing()
            window = (x - half, y - half, x + half, y + half)
            for shape_layer, rect, owner in buckets.get((x // bucket, y // bucket), []):
                if shape_layer == layer and owner[1] != r["name"] and gap(window, rect) == 0:
                    found[layer].add(owner)
        text = "; ".join(f"{layer}: " + ", ".join(f"{k} {n}" for k, n in sorted(owners)[:3])
                         for layer, owners in sorted(found.items())) or "nothing"
        say(f"  pin {t['inst']}/{t['pin']} ({t['kind']}), access point ({x / dbu:.2f}, {y / dbu:.2f}): {text}")
        if not found:
            causes["nothing on Metal2 to Metal4 at the access point"] += 1
        for layer, owners in found.items():
            for kind in sorted({k for k, n in owners}):
                causes[f"{kind} wiring on {layer} at the access point"] += 1
        if len(windows) < 3 and t["kind"] != "port" and js[0]["out_by"] < 5.0:
            f = grow(t["footprint"], 6 * dbu)
            shapes = []
            for bx in range(f[0] // bucket, f[2] // bucket + 1):
                for by in range(f[1] // bucket, f[3] // bucket + 1):
                    for layer, rect, owner in buckets.get((bx, by), []):
                        if gap(f, rect) == 0:
                            shapes.append([layer, list(rect), "this trunk" if owner[1] == r["name"] else owner[0]])
            cells = []
            for inst in block.getInsts():
                b = box(inst.getBBox())
                if gap(f, b) == 0:
                    cells.append([list(b), inst.getName() == t["inst"]])
            windows.append(dict(net=r["name"], pin=f"{t['inst']}/{t['pin']}", window=list(f), dbu=dbu,
                                access=[x, y], shapes=[list(s) for s in {str(s): s for s in shapes}.values()],
                                cells=cells))
say()
say("pins served by a jog, by what stands at their access point in the final layout (a pin may count more than once):")
for cause, count in sorted(causes.items(), key=lambda c: -c[1]):
    say(f"  {count:4d}  {cause}")
out.close()
if len(sys.argv) > 3:
    with open(sys.argv[3], "w") as channel:
        json.dump(windows, channel)
