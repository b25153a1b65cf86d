"""Counts the markers of metal_space.drc's report, rule by rule.

python3 count.py REPORT LEVEL [GDS] prints one line a rule with its count
and the first five places in um, then 'SPACE LEVEL PASS' or 'SPACE LEVEL
FAIL'. With the GDS, each marker's two edges are traced to the cells whose
shapes make them (the top cell's name for the routed wires), and the pairs
of cells are counted. It exits 1 when the report can't be read or lacks one
of the nine rules, so a run that did not finish is never read as clean.
"""
import collections
import re
import sys
import xml.etree.ElementTree as ET

RULES = [f"M{n}.S.1" for n in range(1, 10)]
LAYERS = {f"M{n}.S.1": n * 10 if n > 1 else 19 for n in range(1, 10)}
DATATYPES = (0, 251, 16)


def edges_of(value):
    """The two edges of an edge-pair marker, each as (x1, y1, x2, y2) in um."""
    nums = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value)]
    if len(nums) < 8:
        return None
    return nums[0:4], nums[4:8]


def tracer(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = {}
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        if info.datatype in DATATYPES:
            index.setdefault(info.layer, []).append(li)

    def trace(rule, edge):
        x1, y1, x2, y2 = (round(v / layout.dbu) for v in edge)
        box = db.Box(min(x1, x2) - 1, min(y1, y2) - 1, max(x1, x2) + 1, max(y1, y2) + 1)
        names = set()
        for li in index.get(LAYERS[rule], []):
            it = top.begin_shapes_rec_touching(li, box)
            while not it.at_end():
                names.add(layout.cell(it.cell_index()).name)
                it.next()
        return "+".join(sorted(names)) or "?"

    return trace


def main(path, level, gds=None):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        print(f"cannot read {path}: {err}")
        return 1
    names = [c.findtext("name", "").strip("'") for c in root.iter("category")]
    missing = [r for r in RULES if r not in names]
    if missing:
        print(f"{path}: rules missing from the report: {' '.join(missing)}")
        return 1
    places = {r: [] for r in RULES}
    items = root.find("items")
    for item in ([] if items is None else items.iter("item")):
        rule = item.findtext("category", "").strip("'")
        if rule not in places:
            print(f"{path}: marker of unknown rule {rule!r}")
            return 1
        places[rule].append(item.findtext("values/value", ""))
    trace = tracer(gds) if gds else None
    total = 0
    pairs = collections.Counter()
    for rule in RULES:
        found = places[rule]
        total += len(found)
        first = []
        for number, value in enumerate(found):
            edges = edges_of(value)
            if edges is None:
                print(f"{path}: marker without two edges: {value!r}")
                return 1
            if number < 5:
                xs = edges[0][0::2] + edges[1][0::2]
                ys = edges[0][1::2] + edges[1][1::2]
                first.append(f"({min(xs):.3f}, {min(ys):.3f})")
            if trace:
                cells = sorted(trace(rule, edge) for edge in edges)
                pairs[f"{rule} {cells[0]} / {cells[1]}"] += 1
        print(f"{level} {rule} {len(found)}" + (" at " + "; ".join(first) if first else ""))
    for pair, count in pairs.most_common():
        print(f"{level} cells {pair}: {count}")
    print(f"SPACE {level} {'PASS' if total == 0 else 'FAIL'} {total} markers")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
