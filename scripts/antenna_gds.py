"""Reads the report of the strict antenna deck (scripts/antenna_gds.sh) and judges its markers.

    python3 scripts/antenna_gds.py REPORT MARKERS

Each marker is a gate polygon with the ratio of each layer's metal or cut area to the gate area, 0 on
a layer where a diffusion joins the net. A metal rule's marker (Ant.b_LAYER) carries the sum of the
metal ratios up to its layer, and a cut rule's (Ant.d_LAYER) the sum of the cut ratios. Each gate is
judged once, by its worst metal sum: up to ALLOWANCE it stands, listed, and above it fails. Any marker
of another rule fails. MARKERS gets one line for each gate with a marker: x and y of its centre in
um, the worst figure, its rule and 'stands' or 'fails'.

Exit status 0 when nothing fails, 1 when a marker fails, 2 when the report can't be read in full.
"""
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
ALLOWANCE = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUT_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]


def unread(message):
    print(f"antenna-gds: unread report: {message}")
    sys.exit(2)


def polygon_centre(text):
    points = []
    for pair in text.strip("()").split(";"):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    if len(sys.argv) != 3:
        unread("usage: antenna_gds.py REPORT MARKERS")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        unread(str(error))
    items = root.find("items")
    if items is None:
        unread("no items section")

    gates = {}
    others = []
    count = 0
    for item in items.findall("item"):
        count += 1
        category = (item.findtext("category") or "").strip().strip("'")
        centre = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon: "):
                try:
                    centre = polygon_centre(text[len("polygon: "):])
                except ValueError:
                    unread(f"polygon {text!r}")
            elif text.startswith("[#") and "] float: " in text:
                name, number = text[2:].split("] float: ")
                try:
                    ratios[name] = float(number)
                except ValueError:
                    unread(f"value {text!r}")
            else:
                unread(f"value {text!r} in {category}")
        if centre is None:
            unread(f"an item of {category} has no polygon")
        if category.startswith("Ant.b_") and category[len("Ant.b_"):] in METALS:
            depth = METALS.index(category[len("Ant.b_"):]) + 1
            names = METAL_RATIOS[:depth]
        elif category.startswith("Ant.d_") and category[len("Ant.d_"):] in CUTS:
            depth = CUTS.index(category[len("Ant.d_"):]) + 1
            names = CUT_RATIOS[:depth]
        else:
            others.append((category, centre))
            continue
        missing = [name for name in names if name not in ratios]
        if missing:
            unread(f"an item of {category} lacks {', '.join(missing)}")
        figure = sum(ratios[name] for name in names)
        key = (round(centre[0], 3), round(centre[1], 3))
        if category.startswith("Ant.d_"):
            others.append((f"{category} {figure:.1f}", centre))
            continue
        if key not in gates or figure > gates[key][0]:
            gates[key] = (figure, category)

    lines = []
    failed = 0
    stands = 0
    for (x, y), (figure, category) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        verdict = "stands" if figure <= ALLOWANCE else "fails"
        if verdict == "fails":
            failed += 1
        else:
            stands += 1
        lines.append(f"{x:.3f} {y:.3f} {figure:.1f} {category} {verdict}")
    for category, (x, y) in others:
        failed += 1
        lines.append(f"{x:.3f} {y:.3f} - {category.replace(' ', ':')} fails")
    with open(sys.argv[2], "w") as target:
        target.write("".join(line + "\n" for line in lines))

    worst = max((figure for figure, _ in gates.values()), default=0.0)
    print(f"antenna-gds: {count} markers on {len(gates)} gates (worst metal ratio {worst:.1f} against "
          f"{LIMIT:.0f}); {stands} stand within {ALLOWANCE:.0f}, {failed - len(others)} fail, and "
          f"{len(others)} markers of other rules fail")
    for line in lines[:50]:
        print(f"antenna-gds: {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
