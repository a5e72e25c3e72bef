#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

SPARE = re.compile(r"spare_c(\d{2,})_\S+$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
LEFT_OUT = {"CORE SPACER", "CORE WELLTAP"}
SHOWN = 5


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def fail(self, reason):
        self.failures.append(reason)


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def read_lef(path, masters):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) > 3 and words[2] == "BY":
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    pass


def parse_component(words):
    if len(words) < 3 or words[0] != "-" or words[2].startswith("+"):
        return None
    status, place, orient = "UNPLACED", None, None
    for index, word in enumerate(words[3:], 3):
        if word != "+" or index + 1 >= len(words):
            continue
        keyword = words[index + 1]
        if keyword == "UNPLACED":
            status = keyword
        elif keyword in ("PLACED", "FIXED", "COVER"):
            tail = words[index + 2:index + 7]
            if len(tail) < 5 or tail[0] != "(" or tail[3] != ")" or tail[4] not in ORIENTS:
                return None
            try:
                place = (int(tail[1]), int(tail[2]))
            except ValueError:
                return None
            status, orient = keyword, tail[4]
    return {"name": words[1], "master": words[2], "status": status, "place": place, "orient": orient}


def read_def(path, report):
    unit = declared = None
    components = []
    broken = []
    statement = []
    start = 0
    inside = ended = False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    unit = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            for word in words:
                if word == "-" and statement:
                    broken.append(start)
                    statement = []
                if not statement:
                    start = number
                if word != ";":
                    statement.append(word)
                    continue
                component = parse_component(statement)
                if component is None:
                    broken.append(start)
                else:
                    components.append(component)
                statement = []

    # section checks
    if statement:
        broken.append(start)
    if unit is None:
        report.fail("no UNITS DISTANCE MICRONS line")
    if not inside:
        report.fail("no COMPONENTS section")
    elif not ended:
        report.fail("no END COMPONENTS")
    if broken:
        report.fail(f"{len(broken)} COMPONENTS lines not parsed, from line {', '.join(map(str, broken[:SHOWN]))}")
    if inside and declared != len(components) + len(broken):
        report.fail(f"COMPONENTS declares {declared}, section holds {len(components) + len(broken)}")
    return unit, components


def main():
    parser = argparse.ArgumentParser(description="spare cell report of a routed layout")
    parser.add_argument("--def", dest="design", required=True, metavar="FILE", help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, metavar="FILE", help="cell LEF, repeatable")
    parser.add_argument("--max-distance", type=float, required=True, metavar="UM", help="bound in um")
    parser.add_argument("--output", required=True, metavar="FILE", help="report file")
    arguments = parser.parse_args()
    report = Report()

    # read views
    masters = {}
    unit, components = None, []
    try:
        for path in arguments.lef:
            read_lef(path, masters)
        unit, components = read_def(arguments.design, report)
    except OSError as error:
        report.fail(f"cannot read {error.filename}")
    report.say(f"def         {arguments.design}")
    report.say(f"units       {unit:g} per um" if unit else "units       none")
    report.say(f"components  {len(components)}")
    report.say(f"bound       {arguments.max_distance:.1f} um")

    # sort cells
    unknown = set()
    misnamed = []
    loose = []
    unplaced = []
    wrong_class = []
    clusters = {}
    cells = []
    left_out = Counter()
    standard_count = 0
    standard_area = 0.0
    for component in components if unit else []:
        name, master = component["name"], component["master"]
        view = masters.get(master)
        if view is None or view["size"] is None:
            unknown.add(master)
            continue
        kind = view["class"] or ""
        spare = SPARE.match(name)
        if name.startswith("spare_") and not spare:
            misnamed.append(name)
        standard = kind.startswith("CORE") and kind not in LEFT_OUT
        if not standard:
            left_out["fill" if kind == "CORE SPACER" else "tap" if kind == "CORE WELLTAP"
                     else "macro" if kind == "BLOCK" else "other"] += 1
            if spare:
                wrong_class.append(name)
            continue
        width, height = view["size"]
        standard_count += 1
        standard_area += width * height
        if component["status"] not in ("PLACED", "FIXED"):
            (loose if spare else unplaced).append(name)
            continue
        if component["orient"] in TURNED:
            width, height = height, width
        left = component["place"][0] / unit
        bottom = component["place"][1] / unit
        box = (left, bottom, left + width, bottom + height)
        centre = (left + width / 2, bottom + height / 2)
        if spare:
            clusters.setdefault(int(spare.group(1)), []).append((master, centre, box, width * height))
        else:
            cells.append((name, master, centre))

    if unknown:
        report.fail(f"no LEF size for {listed(unknown)}")
    if misnamed:
        report.fail(f"spare names without a cluster number: {listed(misnamed)}")
    if wrong_class:
        report.fail(f"spare cells that are not standard cells: {listed(wrong_class)}")
    if loose:
        report.fail(f"spare cells not PLACED or FIXED: {listed(loose)}")
    if unplaced:
        report.fail(f"cells without a location, distance not measured: {listed(unplaced)}")
    if not clusters and not loose and not wrong_class:
        report.fail("no spare cells")

    # clusters
    kinds = sorted({master for members in clusters.values() for master, *_ in members})
    short = [kind.replace("sg13g2_", "", 1) for kind in kinds]
    mixes = {}
    centres = []
    report.say()
    report.say(f"clusters    {len(clusters)}")
    report.say(f"{'cluster':<8}{'centre x':>9}{'y':>8}  {'box x0':>8}{'y0':>8}{'x1':>8}{'y1':>8}  "
               + "".join(f"{name:>{max(len(name), 3) + 1}}" for name in short))
    for number in sorted(clusters):
        members = clusters[number]
        x = sum(centre[0] for _, centre, _, _ in members) / len(members)
        y = sum(centre[1] for _, centre, _, _ in members) / len(members)
        box = (min(box[0] for *_, box, _ in members), min(box[1] for *_, box, _ in members),
               max(box[2] for *_, box, _ in members), max(box[3] for *_, box, _ in members))
        mixes[number] = Counter(master for master, *_ in members)
        centres.append((number, x, y))
        report.say(f"c{number:02d}     {x:9.1f}{y:8.1f}  " + "".join(f"{value:8.1f}" for value in box) + "  "
                   + "".join(f"{mixes[number][kind]:>{max(len(name), 3) + 1}}" for kind, name in zip(kinds, short)))

    # mix check
    if mixes:
        common = Counter(frozenset(mix.items()) for mix in mixes.values()).most_common(1)[0][0]
        expected = Counter(dict(common))
        differ = []
        for number, mix in sorted(mixes.items()):
            if mix == expected:
                continue
            short_of = [f"{kind} {mix[kind]} not {expected[kind]}" for kind in kinds if mix[kind] < expected[kind]]
            extra = [f"{kind} {mix[kind]}, {mix[kind] - expected[kind]} more" for kind in kinds
                     if mix[kind] > expected[kind]]
            if short_of:
                differ.append(f"c{number:02d}")
                report.say(f"c{number:02d} lacks part of the common mix: {', '.join(short_of)}")
            if extra:
                report.say(f"c{number:02d} holds more than the common mix: {', '.join(extra)}")
        if differ:
            report.fail(f"cluster mix falls short in {listed(differ)}")

    # totals
    spare_count = sum(len(members) for members in clusters.values())
    spare_area = sum(area for members in clusters.values() for *_, area in members)
    report.say()
    report.say(f"{'kind':<20}{'spares':>8}")
    for kind in kinds:
        report.say(f"{kind:<20}{sum(mix[kind] for mix in mixes.values()):>8}")
    report.say(f"{'all':<20}{spare_count:>8}")
    report.say()
    report.say("left out    " + ", ".join(f"{count} {group}" for group, count in sorted(left_out.items())))
    if standard_count:
        report.say(f"spare cells {spare_count} of {standard_count} standard cells "
                   f"({100 * spare_count / standard_count:.2f}%)")
        report.say(f"spare area  {spare_area:.1f} of {standard_area:.1f} um2 "
                   f"({100 * spare_area / standard_area:.2f}%)")

    # distance to nearest cluster
    report.say()
    if centres and cells:
        distances = []
        worst = None
        for name, master, (x, y) in cells:
            square, number = min(((x - cx) ** 2 + (y - cy) ** 2, number) for number, cx, cy in centres)
            distances.append(square)
            if worst is None or square > worst[0]:
                worst = (square, name, master, x, y, number)
        distances.sort()
        largest = math.sqrt(worst[0])
        percentile = math.sqrt(distances[math.ceil(0.99 * len(distances)) - 1])
        beyond = len(distances) - sum(1 for square in distances if square <= arguments.max_distance ** 2)
        report.say(f"cells       {len(cells)} measured")
        report.say(f"largest     {largest:.1f} um, {worst[1]} ({worst[2]}) at ({worst[3]:.1f}, {worst[4]:.1f}), "
                   f"nearest c{worst[5]:02d}")
        report.say(f"99th        {percentile:.1f} um")
        report.say(f"beyond      {beyond} cells over {arguments.max_distance:.1f} um")
        if largest > arguments.max_distance:
            report.fail(f"largest distance {largest:.1f} um over {arguments.max_distance:.1f} um")
    else:
        report.fail("distance not measured")

    # verdict
    report.say()
    report.say("SPARES FAIL: " + "; ".join(report.failures) if report.failures else "SPARES PASS")
    try:
        with open(arguments.output, "w") as output:
            output.write("\n".join(report.lines) + "\n")
    except OSError:
        print(f"SPARES FAIL: cannot write {arguments.output}")
        return 1
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
