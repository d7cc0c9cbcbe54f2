# ==================================================================
# compare_odb.py : object tables of two OpenDB databases
# ==================================================================
#
# Run with openroad -python. Two databases of one stage that differ in
# their bytes are read object by object, in the order of each table, so
# that the tables holding the difference are named.

import argparse
import hashlib
import sys

import odb


def point(value):
    return tuple(value) if isinstance(value, (list, tuple)) else (value.x(), value.y())


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def owner(access_point):
    mpin = access_point.getMPin()
    if mpin:
        mterm = mpin.getMTerm()
        return f"{mterm.getMaster().getName()}/{mterm.getName()}"
    bpin = access_point.getBPin()
    return f"port {bpin.getBTerm().getName()}" if bpin else "none"


def wire_codes(wire):
    if not wire:
        return ()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    codes = []
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            codes.append((code, point(decoder.getPoint())))
        else:
            codes.append((code,))
    return tuple(codes)


# ------------------------------------------------------------------
# Tables, each a list of (key, record) in table order
# ------------------------------------------------------------------

def masters(db):
    rows = []
    for lib in db.getLibs():
        for master in lib.getMasters():
            pins = tuple((mterm.getName(), mterm.getSigType(), mterm.getIoType(),
                          tuple(tuple((geometry.getTechLayer().getName() if geometry.getTechLayer() else "", box(geometry))
                                      for geometry in mpin.getGeometry()) for mpin in mterm.getMPins()))
                         for mterm in master.getMTerms())
            rows.append((f"{lib.getName()}/{master.getName()}",
                         (master.getId(), master.getWidth(), master.getHeight(), pins)))
    return rows


def insts(block):
    return [(inst.getName(), (inst.getId(), inst.getMaster().getName(), point(inst.getLocation()),
                              inst.getOrient(), inst.getPlacementStatus(), inst.getPinAccessIdx()))
            for inst in block.getInsts()]


def iterms(block):
    rows = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            access = tuple((ap.getId(), point(ap.getPoint()), ap.getLayer().getName())
                           for ap in iterm.getPrefAccessPoints())
            rows.append((f"{inst.getName()}/{iterm.getMTerm().getName()}",
                         (iterm.getId(), net.getName() if net else "", access)))
    return rows


def access_points(block):
    return [(str(ap.getId()), (owner(ap), point(ap.getPoint()), ap.getLayer().getName()))
            for ap in block.getAccessPoints()]


def nets(block):
    return [(net.getName(), (net.getId(), net.getSigType(), net.isSpecial(), len(net.getITerms()),
                             len(net.getBTerms())))
            for net in block.getNets()]


def guides(block):
    return [(net.getName(), tuple((guide.getLayer().getName(), box(guide.getBox())) for guide in net.getGuides()))
            for net in block.getNets()]


def wires(block):
    return [(net.getName(), wire_codes(net.getWire())) for net in block.getNets()]


def bterms(block):
    return [(bterm.getName(), (bterm.getId(), bterm.getNet().getName() if bterm.getNet() else "", bterm.getIoType(),
                               tuple(tuple(box(shape) for shape in bpin.getBoxes()) for bpin in bterm.getBPins())))
            for bterm in block.getBTerms()]


def rows_of(block):
    return [(row.getName(), (point(row.getOrigin()), row.getSite().getName(), row.getSiteCount(), row.getOrient()))
            for row in block.getRows()]


def blockages(block):
    return [(str(blockage.getId()), box(blockage.getBBox())) for blockage in block.getBlockages()]


def obstructions(block):
    return [(str(obstruction.getId()), (obstruction.getBBox().getTechLayer().getName(), box(obstruction.getBBox())))
            for obstruction in block.getObstructions()]


def special_wires(block):
    rows = []
    for net in block.getNets():
        for swire in net.getSWires():
            shapes = tuple((shape.getTechLayer().getName() if shape.getTechLayer() else "", box(shape))
                           for shape in swire.getWires())
            rows.append((f"{net.getName()}/{swire.getId()}", shapes))
    return rows


BLOCK_TABLES = [
    ("insts", insts), ("iterms", iterms), ("access_points", access_points), ("nets", nets),
    ("guides", guides), ("wires", wires), ("special_wires", special_wires), ("bterms", bterms),
    ("rows", rows_of), ("blockages", blockages), ("obstructions", obstructions),
]


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(name, first, second, limit):
    differing = []
    for index in range(max(len(first), len(second))):
        left = first[index] if index < len(first) else None
        right = second[index] if index < len(second) else None
        if left != right:
            differing.append((index, left, right))
    verdict = "equal" if not differing else f"{len(differing)} differ"
    print(f"{name:<16} {len(first):>9} {len(second):>9}  {verdict}")
    for index, left, right in differing[:limit]:
        print(f"  [{index}] first:  {str(left)[:300]}")
        print(f"  [{index}] second: {str(right)[:300]}")
    return len(differing)


def digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()[:20]


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"compare_odb: {path} holds no block")
    return db


def main():
    parser = argparse.ArgumentParser(description="Name the object tables in which two OpenDB databases differ.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=5, help="differing objects printed per table")
    args = parser.parse_args()

    first_digest, second_digest = digest(args.first), digest(args.second)
    print(f"sha1 {first_digest}  {second_digest}")
    first, second = read(args.first), read(args.second)

    print(f"{'table':<16} {'first':>9} {'second':>9}")
    total = compare("masters", masters(first), masters(second), args.show)
    for name, table in BLOCK_TABLES:
        total += compare(name, table(first.getChip().getBlock()), table(second.getChip().getBlock()), args.show)

    if total:
        print(f"compare_odb: {total} objects differ")
        sys.exit(1)
    if first_digest != second_digest:
        print("compare_odb: every table read is equal, but the files differ in fields that the API does not expose "
              "(such as an access point's list of instance terminals or a pin's pattern lists)")
        sys.exit(1)
    print("compare_odb: equal")


main()
