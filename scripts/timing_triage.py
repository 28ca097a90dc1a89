#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

NUM = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
CHECKS = ["setup", "hold", "pulse width", "clock slew", "slew", "capacitance", "fanout"]
LIMIT_CHECKS = {"clock slew", "slew", "capacitance", "fanout"}
UNITS = {"clock slew": "ps", "slew": "ps", "capacitance": "fF", "fanout": ""}
TYPE_TITLES = {"max slew": "slew", "max capacitance": "capacitance",
               "max fanout": "fanout", "min pulse width": "pulse width"}
TYPE_HEADER = re.compile(r"^(?:(?:Pin|Limit|Slew|Cap|Fanout|Slack|Required|Actual|Width)\s*)+$")
TYPE_ROW = re.compile(rf"^(\S+)(?: \((?:high|low)\))?\s+({NUM})\s+({NUM})\s+({NUM}) \((MET|VIOLATED)\)$")
PATH_HEADER = re.compile(r"^(?:Fanout\s+)?(?:Cap\s+)?(?:Slew\s+)?Delay\s+Time\s+Description$")
PATH_ROW = re.compile(rf"^\s*((?:{NUM}\s+)*{NUM})\s+(\S.*)$")
PIN_ROW = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
OTHER_ROW = re.compile(
    r"^(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:propagated|ideal)\)"
    r"|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time"
    r"|(?:[\^v] )?(?:input|output) external delay|max_delay|min_delay|data arrival time"
    r"|data required time|slack \((?:MET|VIOLATED)\))$")
COLUMNS = {"int": r"\d+", "area": r"[-+]?\d+(?:\.\d+)?%", "num": NUM}
TOOL_MESSAGE = re.compile(r"^\[(?:WARNING|INFO) [A-Z]+-\d+\]")


class InputError(Exception):
    pass


def where(path, number):
    return f"{path}:{number}" if number else str(path)


def unit(pin, port=False):
    if port or "/" not in pin:
        return "port"
    return instance_unit(instance(pin))


def instance_unit(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    if len(parts) > 2 and re.fullmatch(r"\w+\[\d+\]", parts[1]):
        return ".".join(parts[:2])
    return parts[0]


def instance(pin):
    return pin.rsplit("/", 1)[0]


def close(mine, reported, relative=1e-4, absolute=1e-9):
    return abs(mine - reported) <= relative * abs(reported) + absolute


# report_checks -format full_clock_expanded

def parse_paths(path, lines, first, drivers):
    paths = []
    current = None
    pending = None
    for number, line in enumerate(lines, first):
        line = line.rstrip()
        stripped = line.strip()
        if pending and re.fullmatch(r"\(.*\)", stripped):
            if pending == "Startpoint":
                current["port"] = "input port" in stripped
            pending = None
            continue
        pending = None
        if current is None or current["rows"] is None:
            if not stripped or TOOL_MESSAGE.match(stripped) or stripped == "No paths found.":
                continue
            found = re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", line)
            if found:
                if found[1] == "Startpoint":
                    current = {"start": found[2], "port": "input port" in (found[3] or ""), "line": number}
                    paths.append(current)
                elif current is not None and "end" not in current:
                    current["end"] = found[2]
                else:
                    raise InputError(f"{where(path, number)}: Endpoint without Startpoint")
                current["rows"] = None
                pending = found[1] if found[3] is None else None
                continue
            if current is not None and re.match(r"^Path Group: \S", line):
                continue
            if current is not None and re.match(r"^Corner: \S+$", line):
                current["corner"] = line.split()[-1]
                continue
            if current is not None and re.match(r"^Path Type: (max|min)$", line):
                current["type"] = line.split()[-1]
                continue
            if current is not None and "end" in current and PATH_HEADER.match(stripped):
                current["rows"] = []
                current["section"] = 0
                continue
            raise InputError(f"{where(path, number)}: cannot read '{stripped}'")
        if not stripped or re.fullmatch(r"-+", stripped):
            continue
        found = PATH_ROW.match(line)
        net = re.fullmatch(r"\S+ \(net\)", stripped)
        if not found and not net:
            raise InputError(f"{where(path, number)}: cannot read path line '{stripped}'")
        if net or re.fullmatch(r"\S+ \(net\)", found[2]):
            continue
        values = [float(value) for value in found[1].split()]
        text = found[2]
        pin = PIN_ROW.match(text)
        if not pin and not OTHER_ROW.match(text):
            raise InputError(f"{where(path, number)}: cannot read path line '{stripped}'")
        if pin:
            current["rows"].append((current["section"], pin[1], pin[2]))
        elif text == "data arrival time" and current["section"] == 0:
            current["section"] = 1
            current["arrival"] = values[-1]
        elif text == "data required time" and current["section"] == 1:
            current["section"] = 2
            current["required"] = values[-1]
        elif text.startswith("slack"):
            current["slack"] = values[-1]
            current["digits"] = len(found[1].split()[-1].partition(".")[2])
            finish_path(path, current, drivers)
            current = None
    if current is not None:
        raise InputError(f"{where(path, first + len(lines) - 1)}: the path from line {current['line']} "
                          "ends without a slack line")
    return paths


# The cell in front of a register's clock pin is its subtree. A pin has one
# driver in the netlist, so one map serves every mode and corner, and a second
# driver for the same register means the report was misread.
def finish_path(path, current, drivers):
    rows = current.pop("rows")
    if "arrival" not in current or "required" not in current:
        raise InputError(f"{where(path, current['line'])}: path has no arrival or required time")
    sign = 1 if current.get("type") == "max" else -1
    difference = sign * (current["required"] - current["arrival"]) - current["slack"]
    if "type" not in current or abs(difference) > 2.5 * 10 ** -current["digits"]:
        raise InputError(f"{where(path, current['line'])}: slack is not required minus arrival time")
    launch = [row for row in rows if row[0] == 0]
    last = launch[-1] if launch else None
    if last is None or (last[1] if last[2] in ("in", "out") else instance(last[1])) != current["end"]:
        raise InputError(f"{where(path, current['line'])}: the data path does not end at {current['end']}")
    current["end_pin"] = last[1]
    for section, name in ((0, current["start"]), (1, current["end"])):
        pins = [row for row in rows if row[0] == section]
        for index, row in enumerate(pins):
            if row[2] in ("in", "out") or instance(row[1]) != name or index == 0:
                continue
            driver = pins[index - 1]
            if driver[2] in ("in", "out") or instance(driver[1]) != name:
                leaf = driver[1] if driver[2] == "in" else instance(driver[1])
                if drivers.setdefault(name, leaf) != leaf:
                    raise InputError(f"{where(path, current['line'])}: {name} is clocked by {leaf} "
                                     f"here and by {drivers[name]} in another path")
            break


# report_check_types, one row a pin

def parse_types(path, lines, first, kind=None):
    rows = []
    for number, line in enumerate(lines, first):
        stripped = line.strip()
        if not stripped or TOOL_MESSAGE.match(stripped) or re.fullmatch(r"-+", stripped):
            continue
        if stripped in TYPE_TITLES:
            kind = TYPE_TITLES[stripped]
            continue
        if TYPE_HEADER.match(stripped):
            continue
        found = TYPE_ROW.match(stripped)
        if not found or kind is None:
            raise InputError(f"{where(path, number)}: cannot read '{stripped}'")
        pin, limit, value, slack = found[1], float(found[2]), float(found[3]), float(found[4])
        decimals = min(len((text.split(".") + [""])[1]) for text in found.group(2, 3, 4))
        expected = value - limit if kind == "pulse width" else limit - value
        if abs(expected - slack) > 1.5 * 10 ** -decimals or (slack < 0) != (found[5] == "VIOLATED"):
            raise InputError(f"{where(path, number)}: slack does not match limit and value")
        rows.append((kind, pin, limit, value, slack))
    return rows


def read_lines(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text().splitlines()


# sign-off

def item_value(report, name, text, pattern):
    found = re.match(pattern, text)
    if not found:
        raise InputError(f"{report}: item {name}: cannot read '{text}'")
    return found


def read_tsv(path):
    records = {"slack": [], "worst": {}, "width": {}, "register": []}
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise InputError(f"{path}: does not end with its 'end' line (truncated?)")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                side, role, port, slack, end, start = fields[1:]
                if side not in ("max", "min") or port not in ("0", "1"):
                    raise ValueError
                records["slack"].append((side, port == "1", float(slack) * 1000, end, start))
            elif fields[0] == "worst":
                records["worst"][fields[1]] = float(fields[2]) * 1000
            elif fields[0] == "width":
                slack, pin = float(fields[1]) * 1000, fields[2]
                records["width"][pin] = min(slack, records["width"].get(pin, slack))
            elif fields[0] == "register" and len(fields) == 8:
                if fields[2] == "0" and fields[4] == "1":
                    records["register"].append((fields[1], max(float(fields[6]), float(fields[7])) * 1000))
            elif fields[0] == "register":
                raise ValueError
        except (ValueError, IndexError):
            raise InputError(f"{where(path, number)}: cannot read '{line[:120]}'")
    if not records["slack"] or set(records["worst"]) != {"max", "min"}:
        raise InputError(f"{path}: no slack or worst records")
    return records


def signoff(root, margin, near, items, notes, covered):
    report = root / "report.json"
    try:
        checks = json.loads(report.read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"{report}: cannot read ({error})")
    for name in ("slack", "clocks", "electrical"):
        if name not in checks or not checks[name].get("items"):
            raise InputError(f"{report}: check '{name}' has no items")
    views = {}
    for group in ("slack", "clocks", "electrical"):
        for entry in checks[group]["items"]:
            parts = entry["name"].split("/")
            if len(parts) == 3:
                views.setdefault((parts[1], parts[2]), {})[(group, parts[0])] = entry["text"]
    views = {view: texts for view, texts in views.items() if ("slack", "setup") in texts}
    if not views:
        raise InputError(f"{report}: no setup/MODE/CORNER items")

    drivers = {}
    loaded = {}
    for mode, corner in sorted(views):
        folder = root / "timing" / mode / corner
        tsv = read_tsv(folder / "sta.tsv")
        for side, name in (("max", "setup.rpt"), ("min", "hold.rpt")):
            paths = parse_paths(folder / name, read_lines(folder / name), 1, drivers)
            worst = tsv["worst"][side]
            if not paths:
                raise InputError(f"{folder / name}: no paths")
            if not close(min(p["slack"] for p in paths) * 1000, worst, 0, 0.1):
                raise InputError(f"{folder / name}: worst path slack differs from sta.tsv ({worst:.1f} ps)")
        types = []
        for name in ("max_slew.rpt", "max_capacitance.rpt", "max_fanout.rpt", "min_pulse_width.rpt"):
            # The pulse-width report has no title line of its own.
            kind = "pulse width" if name == "min_pulse_width.rpt" else None
            types += parse_types(folder / name, read_lines(folder / name), 1, kind)
        loaded[(mode, corner)] = (tsv, types)

    covered.update(["setup", "hold"])
    unlimited = {}
    for (mode, corner), (tsv, types) in loaded.items():
        view = f"{mode}/{corner}"
        texts = views[(mode, corner)]
        folder = root / "timing" / mode / corner
        # Each worst value must agree with report.json, so a misread report cannot pass quietly.
        for role, side in (("setup", "max"), ("hold", "min"),
                           ("output_setup", "max"), ("output_hold", "min")):
            text = texts.get(("slack", role))
            if text is None:
                raise InputError(f"{report}: no item {role}/{view}")
            reported = float(item_value(report, f"{role}/{view}", text, rf"^({NUM}) ns")[1]) * 1000
            output = role.startswith("output")
            slacks = [slack for s, port, slack, _, _ in tsv["slack"] if s == side and port == output]
            if not slacks or not close(min(slacks), reported):
                raise InputError(f"{folder / 'sta.tsv'}: worst {role} slack differs from {report}")
        for side, port, slack, end, start in tsv["slack"]:
            if slack < margin:
                check = "setup" if side == "max" else "hold"
                subtree = "n/a" if port else drivers.get(instance(end), "n/a")
                items.append((check, view, unit(start) if start else "n/a", unit(end, port), subtree,
                              end, slack, None))

        # The timer leaves its own pulse-width report empty for a clock that an
        # exception starts from, so the widths of sta.tsv are read as well.
        widths = dict(tsv["width"])
        for kind, pin, limit, value, slack in types:
            if kind == "pulse width":
                widths[pin] = min(slack * 1000, widths.get(pin, slack * 1000))
        if not widths:
            unlimited.setdefault("pulse width", []).append(view)
        covered.update(["pulse width"] if widths else [])
        text = texts.get(("slack", "pulse_width"))
        if text is not None and widths:
            reported = float(item_value(report, f"pulse_width/{view}", text, rf"^({NUM}) ns")[1]) * 1000
            if not close(min(widths.values()), reported):
                raise InputError(f"{folder / 'sta.tsv'}: worst pulse width slack differs from {report}")
        for pin, slack in widths.items():
            if slack < margin:
                items.append(("pulse width", view, "-", unit(pin), drivers.get(instance(pin), "n/a"),
                              pin, slack, None))

        text = texts.get(("clocks", "slew"))
        if text is not None:
            found = item_value(report, f"slew/{view}", text,
                               rf"^({NUM}) ps \(at most ({NUM})\), \S+(?:; (\d+) of (\d+) pins over)?")
            limit = float(found[2])
            covered.add("clock slew")
            if not tsv["register"]:
                raise InputError(f"{folder / 'sta.tsv'}: no clock pin slews for the item slew/{view}")
            over = [slew for _, slew in tsv["register"] if slew > limit]
            if (not close(max(slew for _, slew in tsv["register"]), float(found[1]))
                    or found[3] and (len(over) != int(found[3]) or len(tsv["register"]) != int(found[4]))):
                raise InputError(f"{folder / 'sta.tsv'}: clock pin slews differ from {report} slew/{view}")
            for pin, slew in tsv["register"]:
                if slew >= limit * (1 - near / 100):
                    items.append(("clock slew", view, "-", unit(pin), drivers.get(instance(pin), "n/a"),
                                  pin, slew, limit))

        for kind in ("slew", "capacitance", "fanout"):
            rows = {}
            for row_kind, pin, limit, value, slack in types:
                if row_kind == kind and (pin not in rows or slack < rows[pin][2]):
                    rows[pin] = (limit, value, slack)
            text = texts.get(("electrical", kind))
            if text is None:
                if rows:
                    raise InputError(f"{report}: no item {kind}/{view} for the rows of the {kind} report")
                unlimited.setdefault(kind, []).append(view)
                continue
            covered.add(kind)
            found = item_value(report, f"{kind}/{view}", text,
                               rf"^(\d+) pins over; worst (\S+) ({NUM}) (ns|fF)?\s*\(at most")
            violators = sum(1 for _, _, slack in rows.values() if slack < 0)
            if (violators != int(found[1]) or found[2] not in rows
                    or not close(rows[found[2]][1], float(found[3]), 1e-3)
                    or found[4] != {"slew": "ns", "capacitance": "fF", "fanout": None}[kind]):
                raise InputError(f"{folder}: {kind} reports differ from {report} {kind}/{view}")
            scale = 1000 if kind == "slew" else 1
            for pin, (limit, value, slack) in rows.items():
                if value >= limit * (1 - near / 100):
                    items.append((kind, view, "-", unit(pin), "n/a", pin, value * scale, limit * scale))
            notes.add("slew, capacitance: the reports list every pin over its limit, but of the pins "
                      "under it only the worst one")
    for kind, names in unlimited.items():
        missing = "widths" if kind == "pulse width" else "limit"
        notes.add(f"{kind}: the reports give no {missing} to check in {', '.join(names)}")


# flow: ORFS metric reports, and the repair_timing tables of the logs

def flow(root, margin, items, notes, covered, over_only):
    reports = root / "reports" / "asap7" / "painter_psa" / "base"
    logs = root / "logs" / "asap7" / "painter_psa" / "base"
    for folder in (reports, logs):
        if not folder.is_dir():
            raise InputError(f"{folder}: missing")
    found = 0
    # The flow keeps the units of the ASAP7 libraries (ps and fF), where sign-off sets ns.
    for path in sorted(reports.glob("*.rpt")):
        lines = read_lines(path)
        titles = [index for index in range(1, len(lines) - 1)
                  if lines[index - 1].startswith("=====") and lines[index + 1].startswith("-----")]
        if not titles or not lines[titles[0]].endswith(" report_tns"):
            continue
        found += 1
        drivers = {}
        listed = None
        sections = set()
        limits = {}
        counts = {}
        for position, index in enumerate(titles):
            end = titles[position + 1] - 1 if position + 1 < len(titles) else len(lines)
            title, body = lines[index], lines[index + 2:end]
            text = " ".join(line.strip() for line in body if line.strip())
            limit = re.search(r" max_(slew|capacitance|fanout)_check_limit$", title)
            count = re.search(r" max_(slew|cap|fanout)_violation_count$", title)
            if re.search(r" report_checks -path_delay (min|max)$", title):
                check = "setup" if title.endswith("max") else "hold"
                covered.add(check)
                sections.add(check)
                for entry in parse_paths(path, body, index + 3, drivers):
                    if entry["slack"] < margin:
                        port = entry["end_pin"] == entry["end"]
                        start = "port" if entry["port"] else instance_unit(entry["start"])
                        view = f"{path.stem}/{entry.get('corner', '-')}"
                        subtree = drivers.get(entry["end"], "n/a")
                        items.append((check, view, start, unit(entry["end_pin"], port), subtree,
                                      entry["end_pin"], entry["slack"], None))
            elif title.endswith(" report_check_types -max_slew -max_cap -max_fanout -violators"):
                listed = {}
                for kind, pin, limit_value, value, slack in parse_types(path, body, index + 3):
                    item = (kind, path.stem, "-", unit(pin), "n/a", pin, value, limit_value)
                    listed.setdefault(kind, []).append(item)
            elif limit or count:
                found_number = re.fullmatch(rf"(?:max \w+ violation count )?({NUM})", text)
                if not found_number:
                    raise InputError(f"{where(path, index + 3)}: cannot read '{text}'")
                kind = {"cap": "capacitance"}.get((limit or count)[1], (limit or count)[1])
                (limits if limit else counts)[kind] = float(found_number[1])
        if sections != {"setup", "hold"}:
            raise InputError(f"{path}: no report_checks -path_delay min and max sections")
        for kind in ("slew", "capacitance", "fanout") if listed is not None else ():
            if kind not in limits or kind not in counts:
                raise InputError(f"{path}: no {kind} limit or violation count")
            if len(listed.get(kind, [])) != counts[kind]:
                raise InputError(f"{path}: {len(listed.get(kind, []))} {kind} violators listed, "
                                 f"{counts[kind]:g} counted")
            if limits[kind] < 1e29:
                over_only.add(kind)
                items.extend(listed.get(kind, []))
        notes.add(f"{path.name}: the flow lists one path a path group and only the pins over their limit")

    for path in sorted(logs.glob("*.log")):
        lines = read_lines(path)
        last = {}
        for index, line in enumerate(lines):
            if re.match(r"^\s*Iter\s*\|\s*Removed", line):
                check, columns, wns = "setup", ["int"] * 5 + ["area"] + ["num"] * 3 + ["int"], 7
            elif re.match(r"^Iteration \| Resized \| Buffers", line):
                check, columns, wns = "hold", ["int"] * 3 + ["area"] + ["num"] * 2, 5
            else:
                continue
            final = None
            for number in range(index + 1, len(lines)):
                row = lines[number]
                if re.fullmatch(r"-+", row.strip()) and final:
                    break
                if re.fullmatch(r"-+", row.strip()) or row.lstrip().startswith("|"):
                    continue
                fields = [field.strip() for field in row.split("|")]
                patterns = [r"\d+[*+]?|final"] + [COLUMNS[kind] for kind in columns] + [r"\S*"]
                if len(fields) != len(patterns) or not all(map(re.fullmatch, patterns, fields)):
                    raise InputError(f"{where(path, number + 1)}: cannot read '{row.strip()}'")
                if fields[0] == "final":
                    final = (float(fields[wns]), fields[-1].replace("\\[", "[").replace("\\]", "]"))
            else:
                raise InputError(f"{where(path, len(lines))}: the repair_timing table from line {index + 1} "
                                 "has no final row")
            last[check] = final
        for check, (value, pin) in last.items():
            found += 1
            covered.add(check)
            notes.add("flow: a repair_timing table gives only the worst endpoint of a stage over its corners")
            if value < margin:
                items.append((check, path.stem, "n/a", unit(pin), "n/a", pin, value, None))
    if not found:
        raise InputError(f"{root}: no timing report or repair_timing table in the flow's reports or logs")


# grouping and output

def excess(item):
    check, value, limit = item[0], item[6], item[7]
    return value - limit if check in LIMIT_CHECKS else -value


def failing(item):
    return excess(item) > 0 if item[0] in LIMIT_CHECKS else item[6] < 0


def groups_of(items):
    groups = {}
    for item in items:
        key = item[:5]
        group = groups.setdefault(key, {"check": item[0], "view": item[1], "start": item[2], "end": item[3],
                                        "subtree": item[4], "count": 0, "failing": 0, "worst": None})
        group["count"] += 1
        group["failing"] += failing(item)
        if group["worst"] is None or excess(item) > excess(group["worst"]):
            group["worst"] = item
    result = []
    for group in sorted(groups.values(), key=lambda group: -excess(group["worst"])):
        worst = group.pop("worst")
        group.update(worst=round(worst[6], 3), limit=worst[7], endpoint=worst[5])
        result.append(group)
    return result


def show(value, limit):
    text = f"{value:.2f}" if abs(value) < 1e4 else f"{value:.3g}"
    return f"{text}/{limit:g}" if limit is not None else text


def table(check, groups, rows):
    unit_text = UNITS.get(check, "ps slack")
    count = sum(group["count"] for group in groups)
    bad = sum(group["failing"] for group in groups)
    worst = groups[0]
    print(f"{check} ({unit_text}): {count} endpoints in {len(groups)} groups, {bad} failing, "
          f"worst {show(worst['worst'], worst['limit'])} at {worst['view']}")
    header = ("view", "start unit", "end unit", "clock subtree", "count", "fail", "worst", "worst endpoint")
    lines = [(g["view"], g["start"], g["end"], g["subtree"], str(g["count"]), str(g["failing"]),
              show(g["worst"], g["limit"]), g["endpoint"]) for g in groups[:rows]]
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        cells = [text.rjust(width) if column in (4, 5, 6) else text.ljust(width)
                 for column, (text, width) in enumerate(zip(line, widths))]
        print("  " + "  ".join(cells).rstrip())
    if len(groups) > rows:
        rest = groups[rows:]
        print(f"  ... {len(rest)} more groups, {sum(g['count'] for g in rest)} endpoints, "
              f"{sum(g['failing'] for g in rest)} failing")
    print()


def main():
    parser = argparse.ArgumentParser(description="Failing and near-failing timing endpoints of Painter-PSA.")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/painter_psa"))
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    parser.add_argument("--only", choices=["signoff", "flow"])
    parser.add_argument("--margin", type=float, default=10.0, help="slack margin in ps")
    parser.add_argument("--near", type=float, default=5.0, help="percent of a limit taken as near")
    parser.add_argument("--rows", type=int, default=12, help="groups shown for each check")
    parser.add_argument("--json", type=Path, help="also write every group to this file")
    args = parser.parse_args()

    items, notes, covered, over_only = [], set(), set(), set()
    try:
        if args.only != "flow":
            signoff(args.signoff, args.margin, args.near, items, notes, covered)
        if args.only != "signoff":
            flow(args.flow, args.margin, items, notes, covered, over_only)
    except InputError as error:
        print(f"timing_triage: {error}", file=sys.stderr)
        print("timing_triage: input not understood, no triage given", file=sys.stderr)
        return 2

    sources = [str(path) for path, name in ((args.signoff, "signoff"), (args.flow, "flow"))
               if args.only in (None, name)]
    print(f"timing triage of {', '.join(sources)}: slack below {args.margin:g} ps, "
          f"slew, capacitance and fanout within {args.near:g} % of the limit\n")
    result = {}
    for check in CHECKS:
        groups = groups_of([item for item in items if item[0] == check])
        result[check] = groups
        if groups:
            table(check, groups, args.rows)
        elif check in covered and check in LIMIT_CHECKS:
            print(f"{check}: no pin within {args.near:g} % of its limit\n")
        elif check in over_only:
            print(f"{check}: no pin over its limit\n")
        elif check not in covered:
            print(f"{check}: not checked, no report read gives it\n")
        else:
            print(f"{check}: no endpoint below {args.margin:g} ps\n")
    for note in sorted(notes):
        print(f"note: {note}")
    print("note: clock subtree is the cell driving the clock pin, taken from the clock paths of the path "
          "reports; n/a where no reported path shows it")
    if args.json:
        args.json.write_text(json.dumps({"margin_ps": args.margin, "near_percent": args.near,
                                         "notes": sorted(notes), "checks": result}, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
