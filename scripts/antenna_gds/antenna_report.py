import re
import sys
import xml.etree.ElementTree as ElementTree

# The last rules of the deck, so that a run cut short is not read as clean.
LAST_RULES = ("Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i")


# Cumulative ratio that each rule's layer is held to, in the deck's names.
RATIO_NAMES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
RULE_ORDER = ["a", "c", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
              "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "g", "h", "i"]


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


def text(element, tag):
    found = element.find(tag)
    return "" if found is None or found.text is None else found.text.strip().strip("'")


def gate_center(shape):
    points = [tuple(float(number) for number in point.split(","))
              for point in shape.split(":", 1)[1].strip(" ()").split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    return f"({x:.2f}, {y:.2f}) um"


def main():
    if len(sys.argv) != 2:
        fail("usage: antenna_report.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    categories = {}
    for category in root.iter("category"):
        name = text(category, "name")
        if name:
            categories[name] = text(category, "description")
    missing = [rule for rule in LAST_RULES if rule not in categories]
    if missing:
        fail(f"rules {', '.join(missing)} are not in the report, so the deck did not finish")

    # Each gate over a limit, with the lowest layer at which it is over.
    gates = {}
    items = root.find("items")
    for item in [] if items is None else items.iter("item"):
        rule = text(item, "category")
        if rule not in categories:
            fail(f"item of unknown rule '{rule}'")
        shape = ""
        ratios = {}
        values = item.find("values")
        for value in [] if values is None else values.iter("value"):
            line = (value.text or "").strip()
            if not shape and not line.startswith("[#"):
                shape = line
            match = re.match(r"\[#(\w+)\] float: (\S+)", line)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if not shape:
            fail(f"item of rule '{rule}' has no gate shape")
        layer = rule.split("_", 1)[1] if "_" in rule else rule.split(".")[-1]
        if layer not in RULE_ORDER:
            fail(f"rule '{rule}' is not one that this reader knows")
        ratio = ratios.get(RATIO_NAMES.get(layer, ""), float("nan"))
        if shape not in gates or RULE_ORDER.index(layer) < RULE_ORDER.index(gates[shape][1]):
            gates[shape] = (rule, layer, ratio)

    for shape, (rule, layer, ratio) in sorted(gates.items(), key=lambda entry: -(entry[1][2] if entry[1][2] == entry[1][2] else 0.0)):
        print(f"ANTENNA {rule} ratio {ratio:.1f} at {gate_center(shape)}")
    print(f"ANTENNA {len(categories)} rules read, {len(gates)} gates over")
    if gates:
        fail(f"{len(gates)} gates over the kit's antenna limits")
    print("ANTENNA PASS")


main()
