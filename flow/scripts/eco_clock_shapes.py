# ==============================================================================
# eco_clock_shapes.py : the named nets' wire shapes on one layer, a session of the ECO
# ==============================================================================
#
# openroad -python -exit eco_clock_shapes.py IN.odb NAMES LAYER OUT.txt [wide]
#
# Writes one line "x1 y1 x2 y2" (database units) for each shape of the
# named nets' wires on LAYER: path segments at their width with half a
# width of extension at each end, the via shapes on that layer, and
# rectangle patches. The repair round blocks these places while it
# legalizes new and resized cells, because a cell whose pin lies under a
# held clock wire on met1 cannot be reached without touching it, and the
# detailed router, which holds the clock wires as FIXED, does not report it
# (run S6: a short and a spacing fault at two such cells). With "wide",
# only the named nets that carry a non-default rule are written, whose
# shapes on met3 and met4 the round keeps routed wires away from (run S7).
# A step that the script does not know, or a missing net, stops it with an
# error.

import sys

import odb

D = odb.dbWireDecoder
WOP_RECT = 14
WOP_OPERAND = 11


def rect_deltas(wire, index):
    ops = [wire.getOpcode(index + i) & 0x1F for i in range(4)]
    if ops != [WOP_RECT, WOP_OPERAND, WOP_OPERAND, WOP_OPERAND]:
        raise SystemExit(f"eco_clock_shapes: rectangle step of {wire.getNet().getName()} at {index} not understood: {ops}")
    return tuple(wire.getData(index + i) for i in range(4))


def via_boxes(via, x, y, layer_name):
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes() if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name]


def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if layer is not None and bottom.getName() == layer.getName() else bottom


def shapes(wire, layer_name):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    junctions = {}
    layer = None
    width = 0
    point = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return found
        jid = decoder.getJunctionId()
        if op == D.PATH:
            layer, point = decoder.getLayer(), None
            width = layer.getWidth()
        elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
            point, layer = junctions[decoder.getJunctionValue()]
            if op != D.JUNCTION:
                layer = decoder.getLayer()
            width = layer.getWidth()
        elif op == D.RULE:
            rule = decoder.getRule()
            if rule is not None:
                width = max(width, rule.getWidth())
        elif op in (D.POINT, D.POINT_EXT):
            new = tuple(decoder.getPoint() if op == D.POINT else decoder.getPoint_ext()[:2])
            if point is not None and layer.getName() == layer_name and new != point:
                half = width // 2
                found.append((min(point[0], new[0]) - half, min(point[1], new[1]) - half,
                              max(point[0], new[0]) + half, max(point[1], new[1]) + half))
            point = new
            junctions[jid] = (point, layer)
        elif op in (D.VIA, D.TECH_VIA):
            via = decoder.getVia() if op == D.VIA else decoder.getTechVia()
            found.extend(via_boxes(via, point[0], point[1], layer_name))
            layer = other_layer(via, layer)
            width = layer.getWidth()
            junctions[jid] = (point, layer)
        elif op == D.RECT:
            if layer.getName() == layer_name:
                dx1, dy1, dx2, dy2 = rect_deltas(wire, jid)
                found.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
        elif op in (D.ITERM, D.BTERM):
            pass
        else:
            raise SystemExit(f"eco_clock_shapes: step {op} of {wire.getNet().getName()} not known")


def main():
    if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[5] != "wide"):
        raise SystemExit("usage: eco_clock_shapes.py IN.odb NAMES LAYER OUT.txt [wide]")
    source, names_file, layer_name, target = sys.argv[1:5]
    wide_only = len(sys.argv) == 6
    with open(names_file) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise SystemExit(f"eco_clock_shapes: no net named in {names_file}")
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if db.getTech().findLayer(layer_name) is None:
        raise SystemExit(f"eco_clock_shapes: no layer {layer_name}")
    count = 0
    with open(target, "w") as out:
        for name in names:
            net = block.findNet(name)
            if net is None:
                raise SystemExit(f"eco_clock_shapes: net {name} is not in {source}")
            wire = net.getWire()
            if wire is None or (wide_only and net.getNonDefaultRule() is None):
                continue
            for box in shapes(wire, layer_name):
                out.write("%d %d %d %d\n" % box)
                count += 1
    print(f"eco_clock_shapes: {count} shapes of {len(names)} nets{' (those with a non-default rule)' if wide_only else ''} on {layer_name}")


main()
