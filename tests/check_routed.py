#!/usr/bin/env python3
"""Pass or fail of a routed level, from the report of flow/scripts/routed_report.tcl."""

# Keys of signoff/pending that hold one class of fault open at one level (LEVEL is
# lre_slice or lre_top). A row whose class passes must be removed, and fails the check.
#   flow-unconstrained-LEVEL  check_setup finds an untimed endpoint, port or clock pin in a sign-off mode
#                             (the tied clock pin of a free spare flop, spare_gNNN_*, is not counted)
#   flow-unmatched-LEVEL      reading the SDC warns of an object or a list that matches nothing
#   flow-macros-LEVEL         a macro lies outside the die, overlaps another or is not FIRM or LOCKED
#   flow-supply-LEVEL         a supply pin of an instance is on no net, or on a net of the other supply
#   flow-unrouted-LEVEL       a signal net with two or more pins has no wire, or the router finds opens
#   flow-drc-LEVEL            the router's report or a check of the final database holds violations
#   flow-slack-LEVEL          the worst setup or hold slack of a corner is negative in the flow's view
# A report that is cut short, a line that cannot be read, an SDC that stops with an
# error, a missing router report, a failed extraction or a corner without timed
# paths fails whatever the pending list holds. Other warnings of the SDC are shown.

import argparse
import math
import re
import sys
from pathlib import Path

CLASSES = ("unconstrained", "unmatched", "macros", "supply", "unrouted", "drc", "slack")
TOOL_MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR) [A-Z]+-\d+\] ")
PLAIN_MESSAGE = re.compile(r"^(Warning|Error): ")
CHECK_HEADER = re.compile(r"^Warning: There (?:is|are) (\d+) (.+)\.$")
MISSING_INPUT_DELAY = re.compile(r"^input ports? missing set_input_delay$")
UNCONSTRAINED_ENDPOINTS = re.compile(r"^unconstrained endpoints?$")
UNCLOCKED_PINS = re.compile(r"^unclocked register/latch pins?$")
MATCHES_NOTHING = re.compile(r"not found|nothing|is empty")
SHOWN = 5


class ReportError(Exception):
    pass


def number(text, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"line {line_number}: '{text}' is not a number") from None


def count(text, line_number):
    if not text.isdigit():
        raise ReportError(f"line {line_number}: '{text}' is not a count")
    return int(text)


def new_view(name, database):
    return {
        "name": name,
        "database": database,
        "sdc": None,
        "sdc_warnings": [],
        "sdc_errors": [],
        "checks": [],
        "timed_inputs": set(),
        "timed_endpoints": set(),
        "unloaded_ports": set(),
        "spare_clocks": set(),
        "die": None,
        "macros": [],
        "supply_pins": None,
        "supply_faults": [],
        "supply_fault_count": None,
        "signal_nets": None,
        "unrouted_count": None,
        "unrouted": [],
        "touching": [],
        "routed": None,
        "drc_router": None,
        "drc_check": None,
        "parasitics": None,
        "parasitics_fault": None,
        "slack": {},
    }


def read_report(path):
    """Every view of the report, by name. Any line that is not understood raises ReportError."""
    views = {}
    view = None
    for line_number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        if not raw.strip():
            continue
        key, _, rest = raw.partition(" ")
        fields = rest.split()

        if key == "begin":
            if view is not None:
                raise ReportError(f"line {line_number}: view {fields[0] if fields else '?'} begins inside view {view['name']}")
            if len(fields) != 2:
                raise ReportError(f"line {line_number}: cannot parse '{raw}'")
            if fields[0] in views:
                raise ReportError(f"line {line_number}: view {fields[0]} appears twice")
            view = new_view(*fields)
            views[fields[0]] = view
            continue
        if view is None:
            raise ReportError(f"line {line_number}: '{raw}' stands outside any view")

        if key == "end":
            if fields != [view["name"]]:
                raise ReportError(f"line {line_number}: '{raw}' does not end view {view['name']}")
            view = None
        elif key == "sdc" and len(fields) == 1:
            view["sdc"] = fields[0]
        elif key == "sdc-message":
            if TOOL_MESSAGE.match(rest) or PLAIN_MESSAGE.match(rest):
                if rest.startswith(("[ERROR", "Error")):
                    view["sdc_errors"].append(rest)
                elif rest.startswith(("[WARNING", "Warning")):
                    view["sdc_warnings"].append(rest)
            else:
                raise ReportError(f"line {line_number}: cannot parse the SDC message '{rest}'")
        elif key == "check-setup":
            header = CHECK_HEADER.match(rest)
            if header:
                view["checks"].append({"what": header.group(2), "count": int(header.group(1)), "items": []})
            elif rest[:1].isspace() and rest.strip() and view["checks"]:
                view["checks"][-1]["items"].append(rest.strip())
            elif not rest.startswith("[INFO "):
                raise ReportError(f"line {line_number}: cannot parse the check_setup line '{rest}'")
        elif key == "timed-input" and len(fields) == 1:
            view["timed_inputs"].add(fields[0])
        elif key == "timed-endpoint" and len(fields) == 1:
            view["timed_endpoints"].add(fields[0])
        elif key == "unloaded-port" and len(fields) == 1:
            view["unloaded_ports"].add(fields[0])
        elif key == "spare-clock" and len(fields) == 1:
            view["spare_clocks"].add(fields[0])
        elif key == "die" and len(fields) == 4:
            view["die"] = [number(field, line_number) for field in fields]
        elif key == "macro" and len(fields) == 7:
            box = [number(field, line_number) for field in fields[3:]]
            view["macros"].append({"name": fields[0], "master": fields[1], "status": fields[2], "box": box})
        elif key == "supply-pins" and len(fields) == 1:
            view["supply_pins"] = count(fields[0], line_number)
        elif key == "supply-faults" and len(fields) == 1:
            view["supply_fault_count"] = count(fields[0], line_number)
        elif key == "supply-open" and len(fields) == 2:
            view["supply_faults"].append(f"{fields[0]}/{fields[1]} on no net")
        elif key == "supply-wrong" and len(fields) == 3:
            view["supply_faults"].append(f"{fields[0]}/{fields[1]} on {fields[2]}")
        elif key == "signal-nets" and len(fields) == 1:
            view["signal_nets"] = count(fields[0], line_number)
        elif key == "unrouted" and len(fields) == 1:
            view["unrouted"].append(fields[0])
        elif key == "touching" and len(fields) == 1:
            view["touching"].append(fields[0])
        elif key == "unrouted-count" and len(fields) == 1:
            view["unrouted_count"] = count(fields[0], line_number)
        elif key == "design-is-routed" and fields in (["0"], ["1"]):
            view["routed"] = fields[0] == "1"
        elif key == "drc-router" and len(fields) == 2:
            view["drc_router"] = (None if fields[0] == "missing" else count(fields[0], line_number), fields[1])
        elif key == "drc-check" and len(fields) == 2:
            view["drc_check"] = (count(fields[0], line_number), fields[1])
        elif key == "parasitics" and fields in (["extracted"], ["global-route"], ["placement"], ["none"]):
            view["parasitics"] = fields[0]
        elif key == "parasitics-fault" and fields:
            view["parasitics_fault"] = rest
        elif key == "slack" and len(fields) == 3 and fields[0] in ("setup", "hold"):
            view["slack"][(fields[0], fields[1])] = number(fields[2], line_number)
        else:
            raise ReportError(f"line {line_number}: cannot parse '{raw}'")

    if view is not None:
        raise ReportError(f"view {view['name']} has no end: the session stopped early")
    return views


def plural(number, word):
    return word if number == 1 else word + "s"


def shown(items, total=None):
    total = len(items) if total is None else total
    listed = ", ".join(items[:SHOWN])
    return listed + (f" and {total - min(len(items), SHOWN)} more" if total > SHOWN else "")


def require(view, fields):
    for field in fields:
        if view[field] is None:
            raise ReportError(f"view {view['name']} has no {field.replace('_', ' ')} line")


def judge(views, modes, corners):
    """Faults of each class, what kept a class from being judged, notes on what passed, other warnings."""
    missing = [name for name in ["flow"] + modes if name not in views]
    if missing:
        raise ReportError(f"the report has no view {', '.join(missing)}")
    flow = views["flow"]
    require(flow, ["die", "supply_pins", "supply_fault_count", "signal_nets", "unrouted_count", "routed", "drc_router", "drc_check", "parasitics"])

    faults = {name: [] for name in CLASSES}
    unjudged = {}
    notes = {}
    others = []
    for view in views.values():
        require(view, ["sdc"])
        if view["sdc_errors"]:
            reason = f"the SDC stopped in view {view['name']}: {view['sdc_errors'][0]}"
            unjudged.setdefault("unmatched", reason)
            unjudged.setdefault("slack" if view is flow else "unconstrained", reason)

    # Constraints in each sign-off mode
    for mode in modes:
        view = views[mode]
        for check in view["checks"]:
            excused = set()
            if MISSING_INPUT_DELAY.match(check["what"]):
                excused = view["timed_inputs"]
            elif UNCONSTRAINED_ENDPOINTS.match(check["what"]):
                excused = view["unloaded_ports"] | view["timed_endpoints"]
            elif UNCLOCKED_PINS.match(check["what"]):
                excused = view["spare_clocks"]
            items = [item for item in check["items"] if item not in excused]
            if items or check["count"] != len(check["items"]):
                count = check["count"] - (len(check["items"]) - len(items))
                faults["unconstrained"].append(f"{mode}: {count} {check['what']} ({shown(items, count)})")
    notes["unconstrained"] = f"check_setup clean in {', '.join(modes)}"
    bounded = sorted(set().union(*(views[mode]["timed_inputs"] | views[mode]["timed_endpoints"] for mode in modes)))
    if bounded:
        notes["unconstrained"] += f"; timed by set_max_delay alone: {shown(bounded)}"
    spares = sorted(set().union(*(views[mode]["spare_clocks"] for mode in modes)))
    if spares:
        notes["unconstrained"] += f"; clock pins of free spare flops, tied: {len(spares)}"
    unloaded = sorted(set().union(*(views[mode]["unloaded_ports"] for mode in modes)))
    if unloaded:
        notes["unconstrained"] += f"; inputs that drive nothing: {shown(unloaded)}"

    for view in views.values():
        for warning in view["sdc_warnings"]:
            if MATCHES_NOTHING.search(warning):
                faults["unmatched"].append(f"{view['name']}: {warning}")
            else:
                others.append(f"{view['name']}: {warning}")
    notes["unmatched"] = f"every object named in {flow['sdc']} matches, in {', '.join(views)}"

    # Macros: inside the die, apart and fixed
    die = flow["die"]
    macros = flow["macros"]
    if not macros:
        raise ReportError("the flow view lists no macro")
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            faults["macros"].append(f"{macro['name']} at ({x0}, {y0}) to ({x1}, {y1}) is outside the die")
        if macro["status"] not in ("FIRM", "LOCKED"):
            faults["macros"].append(f"{macro['name']} is {macro['status']}, not FIRM or LOCKED")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first["box"], second["box"]
            if min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
                faults["macros"].append(f"{first['name']} overlaps {second['name']}")
    notes["macros"] = f"{len(macros)} macros inside the die, apart, FIRM or LOCKED"

    if flow["supply_fault_count"] < len(flow["supply_faults"]):
        raise ReportError("the flow view lists more supply faults than it counts")
    if flow["supply_fault_count"]:
        faults["supply"].append(f"{flow['supply_fault_count']} of {flow['supply_pins']} supply pins on no net or the wrong one "
                                f"({shown(flow['supply_faults'], flow['supply_fault_count'])})")
    notes["supply"] = f"{flow['supply_pins']} supply pins, each on its own supply net"

    # Wires
    if flow["unrouted_count"] < len(flow["unrouted"]):
        raise ReportError("the flow view lists more unrouted nets than it counts")
    if flow["unrouted_count"]:
        faults["unrouted"].append(f"{flow['unrouted_count']} of {flow['signal_nets']} signal nets have no wire "
                                  f"({shown(flow['unrouted'], flow['unrouted_count'])})")
    if not flow["routed"]:
        faults["unrouted"].append("the router does not find the design routed")
    notes["unrouted"] = f"{flow['signal_nets']} signal nets wired" + (
        f", {len(flow['touching'])} of them by touching pins alone" if flow["touching"] else "")

    violations, report = flow["drc_router"]
    if violations is None:
        unjudged["drc"] = f"the router's report {report} is missing"
    elif violations:
        faults["drc"].append(f"{violations} {plural(violations, 'violation')} in the router's report {report}")
    checked, check_report = flow["drc_check"]
    if checked:
        faults["drc"].append(f"{checked} {plural(checked, 'violation')} in a check of the database ({check_report})")
    notes["drc"] = "no violation in the router's report or in a check of the database"

    # Slack in the flow's view
    if flow["parasitics"] == "none":
        unjudged["slack"] = "the flow view has neither extracted nor estimated parasitics"
    worst = []
    for corner in corners:
        for kind in ("setup", "hold"):
            slack = flow["slack"].get((kind, corner))
            if slack is None:
                raise ReportError(f"the flow view has no {kind} slack at the {corner} corner")
            if not math.isfinite(slack) or abs(slack) > 1e6:
                unjudged.setdefault("slack", f"the {corner} corner has no timed {kind} path")
                continue
            worst.append(f"{kind} {corner} {slack:.3f}")
            if slack < 0:
                faults["slack"].append(f"{kind} at {corner}: {slack:.3f} ns")
    notes["slack"] = f"worst slack in ns with {flow['parasitics']} parasitics: {', '.join(worst)}"
    if flow["parasitics_fault"]:
        unjudged.setdefault("slack", f"extraction failed ({flow['parasitics_fault']}); {notes['slack']}")
        faults["slack"] = []
    return faults, unjudged, notes, others


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the report of flow/scripts/routed_report.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    try:
        pending = pending_keys(args.pending)
        faults, unjudged, notes, others = judge(read_report(args.report), args.modes, args.corners)
    except (OSError, ReportError) as error:
        print(f"FAIL  report: {error}")
        print(f"routed check {args.level}: FAIL")
        return 1

    for warning in others:
        print(f"NOTE  unmatched: {warning}")
    failed = False
    for name in CLASSES:
        key = f"flow-{name}-{args.level}"
        if name in unjudged:
            failed = True
            print(f"FAIL  {name}: not judged, {unjudged[name]}")
            for fault in faults[name]:
                print(f"FAIL  {name}: {fault}")
        elif faults[name] and key in pending:
            print(f"OPEN  {name}: {'; '.join(faults[name])} (pending {key})")
        elif faults[name]:
            failed = True
            for fault in faults[name]:
                print(f"FAIL  {name}: {fault}")
        elif key in pending:
            failed = True
            print(f"FAIL  {name}: the pending row {key} has nothing under it and must be removed")
        else:
            print(f"PASS  {name}: {notes[name]}")

    print(f"routed check {args.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
