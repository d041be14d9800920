# ==============================================================================
# eco_wire_type.py : set the wire type of named nets, a session of the ECO
# ==============================================================================
#
# openroad -python -exit eco_wire_type.py IN.odb OUT.odb NAMES TYPE
#
# Each named net's wire is decoded and encoded again with every path of
# type TYPE (FIXED or ROUTED); all else stays as it was. The detailed
# router never rips up a net whose wire is FIXED, so the repair round
# holds the clock nets that way while it routes the nets that it changed,
# and gives them back the type ROUTED afterwards. The wire data of each net
# is compared word by word with what it was, the type bits of the path
# steps aside; any other difference, an unknown step or a missing net
# stops the session with an error. The net's own wire type stays ROUTED:
# the global router's antenna repair takes a net of another type for one
# without a detailed route and fails to give it a wire (ANT-0016).
#
# Neither Tcl nor Python can call dbWireDecoder getRect (it takes reference
# arguments), so a rectangle step's offsets are read from the wire data
# words, whose layout the check below confirms for every net.

import sys

import odb

TYPE_BITS = 0xE0  # the path steps' wire type in the opcode byte (dbWireOpCodes.h)
D = odb.dbWireDecoder


WOP_RECT = 14      # a rectangle step and the operand words after it
WOP_OPERAND = 11


def rect_deltas(wire, index):
    """The four offsets of the rectangle step at index, from the wire data:
    the step's own word and three operand words."""
    ops = [wire.getOpcode(index + i) & 0x1F for i in range(4)]
    if ops != [WOP_RECT, WOP_OPERAND, WOP_OPERAND, WOP_OPERAND]:
        raise SystemExit(f"eco_wire_type: rectangle step of {wire.getNet().getName()} at {index} not understood: {ops}")
    return tuple(wire.getData(index + i) for i in range(4))


def decode(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return steps
        jid = decoder.getJunctionId()
        if op == D.PATH:
            steps.append(("path", jid, decoder.getLayer()))
        elif op == D.JUNCTION:
            steps.append(("junction", jid, decoder.getJunctionValue()))
        elif op == D.SHORT:
            steps.append(("short", jid, decoder.getJunctionValue(), decoder.getLayer()))
        elif op == D.VWIRE:
            steps.append(("vwire", jid, decoder.getJunctionValue(), decoder.getLayer()))
        elif op == D.RULE:
            steps.append(("rule", jid, decoder.getRule()))
        elif op == D.POINT:
            steps.append(("point", jid, tuple(decoder.getPoint())))
        elif op == D.POINT_EXT:
            steps.append(("point", jid, tuple(decoder.getPoint_ext())))
        elif op == D.VIA:
            steps.append(("via", jid, decoder.getVia()))
        elif op == D.TECH_VIA:
            steps.append(("tech_via", jid, decoder.getTechVia()))
        elif op == D.RECT:
            steps.append(("rect", jid, rect_deltas(wire, jid)))
        elif op == D.ITERM:
            steps.append(("iterm", jid, decoder.getITerm()))
        elif op == D.BTERM:
            steps.append(("bterm", jid, decoder.getBTerm()))
        else:
            raise SystemExit(f"eco_wire_type: step {op} of {wire.getNet().getName()} not known")


def encode(wire, steps, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for index, step in enumerate(steps):
        kind, jid = step[0], step[1]
        following = steps[index + 1] if index + 1 < len(steps) else None
        rule = [following[2]] if following and following[0] == "rule" else []
        if kind == "path":
            encoder.newPath(step[2], wire_type, *rule)
        elif kind == "junction":
            encoder.newPath(junctions[step[2]], wire_type, *rule)
        elif kind == "short":
            encoder.newPathShort(junctions[step[2]], step[3], wire_type, *rule)
        elif kind == "vwire":
            encoder.newPathVirtualWire(junctions[step[2]], step[3], wire_type, *rule)
        elif kind == "point":
            junctions[jid] = encoder.addPoint(*step[2])
        elif kind == "via":
            junctions[jid] = encoder.addVia(step[2])
        elif kind == "tech_via":
            junctions[jid] = encoder.addTechVia(step[2])
        elif kind == "rect":
            encoder.addRect(*step[2])
        elif kind == "iterm":
            encoder.addITerm(step[2])
        elif kind == "bterm":
            encoder.addBTerm(step[2])
    encoder.end()


def words(wire):
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def main():
    if len(sys.argv) != 5 or sys.argv[4] not in ("FIXED", "ROUTED"):
        raise SystemExit("usage: eco_wire_type.py IN.odb OUT.odb NAMES FIXED|ROUTED")
    source, target, names_file, wire_type = sys.argv[1:]
    with open(names_file) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise SystemExit(f"eco_wire_type: no net named in {names_file}")

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    changed_words = 0
    wires = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"eco_wire_type: net {name} is not in {source}")
        wire = net.getWire()
        if wire is None:
            continue
        before = words(wire)
        encode(wire, decode(wire), wire_type)
        after = words(wire)
        if len(after) != len(before):
            raise SystemExit(f"eco_wire_type: {name} has {len(after)} words, had {len(before)}")
        for (op_before, data_before), (op_after, data_after) in zip(before, after):
            if data_before != data_after or (op_before & ~TYPE_BITS) != (op_after & ~TYPE_BITS):
                raise SystemExit(f"eco_wire_type: {name} differs beyond its wire type once encoded again")
            changed_words += op_before != op_after
        wires += 1
    odb.write_db(db, target)
    print(f"eco_wire_type: {wires} wires of {len(names)} nets set to {wire_type}, {changed_words} path steps changed")


main()
