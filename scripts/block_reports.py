#!/usr/bin/env python3
"""Hold, clock and cell reports of a wcp stage database, and the hold and clock report document of the run."""

import argparse
import concurrent.futures
import datetime
import json
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
DOMAINS = {"func": ("core_clk", "cap_clk", "apb_clk"), "shift": ("scan_clk",)}
REPORTS = ("hold", "clocks", "cells")
SOURCES = ("capture", "macro", "shift", "other")
SOURCE_LABELS = {
    "capture": "capture bus inputs (cap_data, cap_valid, cap_trig)",
    "macro": "into and out of the macros",
    "shift": "shift paths (scan_in, SI pins, lockup latches, scan_out)",
    "other": "other",
    "all": "all hold buffers",
}
HOLD_PATTERN = r"^hold[0-9]+$"
SLEW_LIMIT_TT_PS = 60.0
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets; --limit may tighten one to show its check failing, never loosen it
LIMITS = {
    "hold_slack_ps": ("min", 0.0),
    "hold_buffer_share": ("max", 0.10),
    "skew_ps": ("max", 80.0),
    "insertion_ps": ("max", 350.0),
    "slvt_share": ("max", None),
}

RECORDS = {
    ("report", "session"): {"corner": str, "mode": str, "threads": int},
    ("report", "tree"): {"built": int, "sinks": int, "leaf_nets": int, "largest_leaf": int},
    ("report", "scan_en"): {"case": str, "clock": str, "reference_pin": str},
    ("report", "parasitics"): {"source": str, "unannotated": int},
    ("clocks", "domain"): {"clock": str, "sinks": int, "rise_min": float, "rise_mean": float, "rise_max": float, "fall_min": float,
                           "fall_mean": float, "fall_max": float, "slew_max": float, "earliest": str, "latest": str, "slew_pin": str},
    ("clocks", "unclocked"): {"sinks": int, "first": str},
    ("clocks", "done"): {},
    ("hold", "group"): {"side": str, "name": str, "wns": float, "tns": float, "failing": int, "endpoints": int},
    ("hold", "path"): {"rank": int, "slack": float, "clock": str, "from": str, "to": str},
    ("hold", "source"): {"name": str, "count": int, "area": float},
    ("hold", "traced"): {"overlaps": int, "unconnected": int},
    ("hold", "through"): {"source": str, "pins": int, "timed": int, "slack": float, "failing": int, "from": str, "to": str, "buffer": str},
    ("hold", "done"): {},
    ("cells", "class"): {"name": str, "count": int, "area": float},
    ("cells", "flavour"): {"name": str, "count": int},
    ("cells", "hold_master"): {"name": str, "count": int},
    ("cells", "core"): {"area": float},
    ("cells", "settings"): {"utilization": float, "utilization_tolerance": float, "slvt_share_max": float, "hold_cells": str},
    ("cells", "done"): {},
}
RECORD = re.compile(r"^(report|clocks|hold|cells): (\w+)((?: \w+=\S+)*)$")
TOOL_LINES = [
    re.compile(r"^OpenROAD \S+\s*$"),
    re.compile(r"^Features included \(\+\) or not \(-\):.*$"),
    re.compile(r"^This program is licensed under the BSD-3 license\..*$"),
    re.compile(r"^Components of this program may be licensed under more restrictive licenses.*$"),
    re.compile(r"^\[INFO [A-Z]+-\d+\] .*$"),
    re.compile(r"^\s*$"),
]
WARNING = re.compile(r"^\[WARNING ([A-Z]+-\d+)\] .*$")
# the SPEF names a net, pin or instance that the database lacks
SPEF_MISMATCH = re.compile(r"^\[WARNING STA-\d+\] .* line \d+, .* not found\.$")


class Session:
    def __init__(self, name, script, corner=None, mode=None):
        self.name = name
        self.script = script
        self.corner = corner
        self.mode = mode
        self.records = []
        self.warnings = {}
        self.faults = []

    def all(self, prefix, kind):
        return [values for record_prefix, record_kind, values in self.records if (record_prefix, record_kind) == (prefix, kind)]

    def first(self, prefix, kind):
        found = self.all(prefix, kind)
        return found[0] if found else None

    def has(self, prefix, kind):
        return bool(self.all(prefix, kind))


def file_stamp(path):
    status = os.stat(path)
    return f"{status.st_size:,} bytes, written {datetime.datetime.fromtimestamp(status.st_mtime, datetime.timezone.utc):%Y-%m-%d %H:%M:%S} UTC"


def parse_record(line):
    match = RECORD.match(line)
    keys = RECORDS.get(match.group(1, 2)) if match else None
    if keys is None:
        return None
    values = {}
    for token in match.group(3).split():
        key, _, text = token.partition("=")
        if key not in keys or key in values:
            return None
        try:
            values[key] = keys[key](text)
        except ValueError:
            return None
    if set(values) != set(keys):
        return None
    return match.group(1), match.group(2), values


def run_session(session, args, out):
    environment = dict(os.environ)
    environment.update({
        "FLOW_DIR": args.flow_dir,
        "SDC_DIR": args.sdc_dir,
        "BUILD_DIR": out,
        "FLOW_THREADS": str(args.threads),
        "REPORT_DB": args.db,
        "REPORT_SPEF": args.spef or "",
        "REPORT_CORNER": session.corner or "",
        "REPORT_MODE": session.mode or "",
        "REPORT_HOLD_PATTERN": args.hold_buffer_pattern,
    })
    log = os.path.join(out, f"report_{session.name}.log")
    command = [*args.openroad.split(), "-no_init", "-exit", os.path.join(args.flow_dir, session.script)]
    code = None
    try:
        done = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, errors="replace", timeout=args.timeout)
        text, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else expired.stdout or ""
        session.faults.append(f"{session.name}: timed out after {args.timeout} s")
    except OSError as error:
        text = ""
        session.faults.append(f"{session.name}: could not start {command[0]}: {error}")
    with open(log, "w") as handle:
        handle.write(text)
    if code:
        session.faults.append(f"{session.name}: openroad exited with {code}, see {log}")
    mismatches = 0
    unparsed = []
    for number, line in enumerate(text.splitlines(), 1):
        record = parse_record(line)
        warning = WARNING.match(line)
        if record:
            session.records.append(record)
        elif warning:
            session.warnings[warning.group(1)] = session.warnings.get(warning.group(1), 0) + 1
            mismatches += bool(args.spef and args.spef in line and SPEF_MISMATCH.match(line))
        elif not any(pattern.match(line) for pattern in TOOL_LINES):
            unparsed.append(f"{session.name}: unparsed line {number} of {log}: {line.strip()[:200]}")
    session.faults += unparsed[:3]
    if len(unparsed) > 3:
        session.faults.append(f"{session.name}: {len(unparsed) - 3} more unparsed lines")
    if mismatches:
        session.faults.append(f"{session.name}: the SPEF names at least {mismatches} objects that the database lacks")
    # a session that stopped early has its cause listed already
    if code == 0:
        check_session(session)
    return session


def check_session(session):
    def need(present, what):
        if not present:
            session.faults.append(f"{session.name}: {what}")

    if session.corner:
        header = session.first("report", "session")
        need(header and (header["corner"], header["mode"]) == (session.corner, session.mode), "session header missing or wrong")
        need(session.has("report", "tree"), "no clock tree record")
        need(session.has("report", "parasitics"), "no parasitics record")
        scan_en = session.first("report", "scan_en")
        need(session.mode != "shift" or (scan_en and scan_en["case"] == "free"),
             f"scan_en is not free in shift (case {scan_en and scan_en['case']}), so the gated registers are untimed")
        need(session.has("clocks", "unclocked") and session.has("clocks", "done"), "clock section missing or cut short")
        parasitics = session.first("report", "parasitics")
        need(not parasitics or not parasitics["unannotated"],
             f"{parasitics and parasitics['unannotated']} loaded nets have no parasitics from the SPEF")
    if session.script == "report_hold.tcl":
        groups = session.all("hold", "group")
        need(session.has("hold", "done"), "hold section missing or cut short")
        need([group for group in groups if group["side"] == "min"], "no hold checks found")
        need(session.all("hold", "path"), "no hold paths found")
        need(session.corner != "SS" or [group for group in groups if group["side"] == "max"], "no setup checks found")
        if (session.corner, session.mode) == ("SS", "func"):
            check_sources(session)
    if session.script == "report_cells.tcl":
        classes = {values["name"] for values in session.all("cells", "class")}
        need(classes == {"std", "tap", "filler", "macro", "hold"}, "cell classes missing")
        for kind in ("core", "settings", "done"):
            need(session.has("cells", kind), f"cells record '{kind}' missing")


def check_sources(session):
    sources = {values["name"]: values for values in session.all("hold", "source")}
    through = {values["source"]: values for values in session.all("hold", "through")}
    if sorted(sources) != sorted(SOURCES) or len(session.all("hold", "source")) != len(SOURCES):
        session.faults.append(f"{session.name}: hold buffer sources missing or repeated")
        return
    if not session.has("hold", "traced"):
        session.faults.append(f"{session.name}: hold buffer tracing cut short")
    counts = {name: values["count"] for name, values in sources.items()}
    counts["all"] = sum(counts.values())
    for name, count in counts.items():
        if not count:
            continue
        if name not in through:
            session.faults.append(f"{session.name}: no setup search through the hold buffers of source {name}")
        elif through[name]["pins"] != count:
            session.faults.append(f"{session.name}: {through[name]['pins']} of {count} hold buffer outputs of source {name} found for the setup search")


def read_limits(args):
    tightened = {}
    for text in args.limit:
        name, _, value = text.partition("=")
        if name not in LIMITS:
            raise SystemExit(f"block_reports: unknown limit {name}; known: {', '.join(LIMITS)}")
        try:
            tightened[name] = float(value)
        except ValueError:
            raise SystemExit(f"block_reports: --limit {text} is no number")
    return tightened


def set_limits(tightened, defaults):
    limits = dict(defaults)
    for name, wanted in tightened.items():
        side, target = LIMITS[name][0], limits[name]
        if target is not None and (wanted > target if side == "max" else wanted < target):
            raise SystemExit(f"block_reports: --limit {name}={wanted:g} loosens the target {target:g}")
        limits[name] = wanted
    return limits


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def ps(value):
    return f"{value:.1f}"


def header(title, context, timing):
    lines = [f"{title}, wcp", "", f"database     {context['db']}", f"parasitics   {context['parasitics']}"]
    trees = [session.first("report", "tree") for session in timing.values() if session.first("report", "tree")]
    if trees:
        largest = max(tree["largest_leaf"] for tree in trees)
        if all(tree["built"] for tree in trees):
            lines.append(f"clocks       propagated, tree found (largest leaf net {largest} sinks)")
        else:
            lines.append(f"clocks       ideal, no tree in the database (largest net at a clock sink {largest} sinks)")
    if timing:
        lines += [
            "corners      SS, TT, FF with one corner loaded a session; modes func (wcp_func.sdc) and shift (wcp_shift.sdc)",
            "shift        the shift constraints as delivered: scan_en is a shift input (0 and 5,500 ps at the mean",
            "             scan_clk arrival) with no case analysis, so every clock gate passes scan_clk in OpenSTA",
        ]
    return lines


def verdict(lines, faults, sessions):
    lines.append("")
    lines.append("result       " + ("FAIL" if faults else "PASS"))
    lines += [f"  {fault}" for fault in faults]
    warnings = {}
    for session in sessions:
        for code, count in session.warnings.items():
            warnings[code] = warnings.get(code, 0) + count
    if warnings:
        lines.append("tool warnings, in the session logs: " + ", ".join(f"{code} x{count}" for code, count in sorted(warnings.items())))
    return lines


def hold_report(context, timing, cells, limits):
    faults = context["inputs"] + [fault for session in [*timing.values(), *([cells] if cells else [])] for fault in session.faults]
    lines = header("Hold report", context, timing)
    lines += [
        f"limits       hold slack at least {limits['hold_slack_ps']:g} ps in every path group at every corner and mode;",
        f"             hold buffers at most {100 * limits['hold_buffer_share']:g}% of standard-cell area",
    ]
    rows, path_rows, setup_rows, figures, setup, totals = [], [], [], {}, {}, {}
    for corner in CORNERS:
        for mode in MODES:
            session = timing.get(f"{corner}_{mode}")
            groups = session.all("hold", "group") if session else []
            for group in groups:
                row = [group["name"], ps(group["wns"]), ps(group["tns"]), group["failing"], group["endpoints"]]
                if group["side"] == "max":
                    setup_rows.append([mode, *row])
                    setup.setdefault(mode, {})[group["name"]] = {key: group[key] for key in ("wns", "tns", "failing", "endpoints")}
                    continue
                rows.append([corner, mode, *row])
                figures.setdefault(f"{corner}_{mode}", {})[group["name"]] = {key: group[key] for key in ("wns", "tns", "failing", "endpoints")}
                if group["failing"] or group["wns"] < limits["hold_slack_ps"]:
                    faults.append(f"hold {corner} {mode} {group['name']}: WNS {ps(group['wns'])} ps against {limits['hold_slack_ps']:g}, "
                                  f"{group['failing']} failing endpoints")
            hold_groups = [group for group in groups if group["side"] == "min"]
            if hold_groups:
                totals[f"{corner}_{mode}"] = {
                    "wns": min(group["wns"] for group in hold_groups), "tns": sum(group["tns"] for group in hold_groups),
                    "failing": sum(group["failing"] for group in hold_groups), "endpoints": sum(group["endpoints"] for group in hold_groups)}
            else:
                rows.append([corner, mode, "not measured", "", "", "", ""])
            for path in session.all("hold", "path") if session else []:
                path_rows.append([corner, mode, path["rank"], ps(path["slack"]), path["clock"], path["from"], path["to"]])
    lines += ["", "Hold slack (ps)", ""]
    lines += table(rows, ["corner", "mode", "group", "WNS", "TNS", "failing", "endpoints"])
    lines += ["", "Worst three hold paths (ps); the worst three of each group are in hold_paths_CORNER_MODE.rpt", ""]
    lines += table(path_rows, ["corner", "mode", "rank", "slack", "clock", "startpoint", "endpoint"])
    lines += ["", "Setup slack at SS (ps), not judged here", ""]
    lines += table(setup_rows, ["mode", "group", "WNS", "TNS", "failing", "endpoints"])

    buffers = {}
    if cells and not cells.faults:
        classes = {values["name"]: values for values in cells.all("cells", "class")}
        hold, std = classes["hold"], classes["std"]
        share = hold["area"] / std["area"] if std["area"] else float("inf")
        masters = ", ".join(f"{values['name']} x{values['count']}" for values in cells.all("cells", "hold_master")) or "none"
        hold_cells = cells.first("cells", "settings")["hold_cells"].replace(",", ", ")
        lines += ["", f"Hold buffers: instances named {context['hold_pattern']}, and every instance of the cells that the flow",
                  f"frees for hold repair alone ({hold_cells})", ""]
        lines += table([[hold["count"], f"{hold['area']:.2f}", f"{std['area']:.2f}", f"{100 * share:.2f}%",
                         f"{100 * limits['hold_buffer_share']:g}%"]],
                       ["count", "area (um2)", "standard cells (um2)", "share", "limit"])
        lines.append(f"masters: {masters}")
        lines.append("The standard-cell area counts every cell but taps, fillers, decaps and macros, hold buffers included.")
        buffers = {"count": hold["count"], "area_um2": hold["area"], "std_area_um2": std["area"], "share": share}
        if share > limits["hold_buffer_share"]:
            faults.append(f"hold buffers: {100 * share:.2f}% of standard-cell area, above {100 * limits['hold_buffer_share']:g}%")
    else:
        lines += ["", "Hold buffers: not measured"]
        faults.append("hold buffers: not measured")

    sources, through = trace_figures(timing.get("SS_func"))
    if sources is None:
        lines += ["", "Hold buffers by source: not measured"]
        faults.append("hold buffer sources: not measured")
    else:
        traced = timing["SS_func"].first("hold", "traced")
        lines += ["", "Hold buffers by source, traced in the database; the first matching source decides", ""]
        lines += table([[name, sources[name]["count"], f"{sources[name]['area']:.2f}"] for name in SOURCES],
                       ["source", "count", "area (um2)"])
        lines += [f"{traced['overlaps']} buffers match more than one source, {traced['unconnected']} have no driver or no load; "
                  "every buffer is listed in hold_buffers.rpt"]
        lines += ["", "Setup at SS in func through the hold buffers of each source (ps), not judged here", ""]
        lines += table([[name, *(through_row(through.get(name)))] for name in (*SOURCES, "all") if name in through],
                       ["source", "WNS", "failing", "startpoint", "hold buffer", "endpoint"])
        total = sum(values["count"] for values in sources.values())
        if buffers and total != buffers["count"]:
            faults.append(f"hold buffers: {total} traced by source, {buffers['count']} counted in the cells session")
    verdict(lines, faults, [*timing.values(), *([cells] if cells else [])])
    return lines, {"pass": not faults, "failures": faults, "hold_slack_ps": figures, "hold_totals_ps": totals,
                   "setup_slack_ss_ps": setup, "buffers": buffers, "sources": sources, "setup_through_buffers_ss": through,
                   "traced": timing["SS_func"].first("hold", "traced") if sources else None}


def trace_figures(session):
    if session is None or not session.has("hold", "traced") or len(session.all("hold", "source")) != len(SOURCES):
        return None, {}
    sources = {values["name"]: {"count": values["count"], "area": values["area"]} for values in session.all("hold", "source")}
    through = {values["source"]: values for values in session.all("hold", "through")}
    return sources, through


def through_row(values):
    if not values["timed"]:
        return ["no timed path", "", "", "", ""]
    return [ps(values["slack"]), values["failing"], values["from"], values["buffer"].rsplit("/", 1)[0], values["to"]]


def clock_report(context, timing, limits):
    faults = context["inputs"] + [fault for session in timing.values() for fault in session.faults]
    lines = header("Clock report", context, timing)
    lines += [
        f"limits       skew at most {limits['skew_ps']:g} ps and insertion delay at most {limits['insertion_ps']:g} ps for each domain in func",
        f"             and over all scan_clk sinks in shift; clock slew at the sinks is listed against the {SLEW_LIMIT_TT_PS:g} ps",
        "             sign-off limit at TT and is judged by the sign-off, not here",
        "method       own arrivals: the late arrival at every register and macro clock pin, from the clock port, for the",
        "             rising and the falling source edge. Insertion is the latest arrival, skew the latest minus the",
        "             earliest of one edge, and the worse edge is listed. report_clock_skew is not used, because it",
        "             gives the worst pair of registers that share a data path and adds uncertainty and CRPR, while",
        "             the targets are the spread of the whole tree, and in shift the spread across all three trees",
    ]
    trees = [session.first("report", "tree") for session in timing.values()]
    if timing and all(tree and not tree["built"] for tree in trees):
        faults.append(f"clocks: no clock tree in the database, so no clock is measured (a clock sink net drives "
                      f"{max(tree['largest_leaf'] for tree in trees)} sinks)")
    rows, figures = [], {}
    for mode in MODES:
        for clock in DOMAINS[mode]:
            for corner in CORNERS:
                session = timing.get(f"{corner}_{mode}")
                domain = next((values for values in session.all("clocks", "domain") if values["clock"] == clock), None) if session else None
                if domain is None:
                    rows.append([mode, clock, corner, "not measured", "", "", "", "", ""])
                    if session and session.first("report", "tree") and session.first("report", "tree")["built"]:
                        faults.append(f"clocks {corner} {mode} {clock}: no sink measured")
                    continue
                insertion = max(domain["rise_max"], domain["fall_max"])
                skew = max(domain["rise_max"] - domain["rise_min"], domain["fall_max"] - domain["fall_min"])
                rows.append([mode, clock, corner, domain["sinks"], ps(insertion), ps(skew), ps(domain["slew_max"]),
                             domain["earliest"], domain["latest"]])
                figures.setdefault(mode, {}).setdefault(clock, {})[corner] = {
                    "sinks": domain["sinks"], "insertion_ps": insertion, "skew_ps": skew, "slew_ps": domain["slew_max"],
                    "rise_min_ps": domain["rise_min"], "rise_mean_ps": domain["rise_mean"], "rise_max_ps": domain["rise_max"]}
                if insertion > limits["insertion_ps"]:
                    faults.append(f"clocks {corner} {mode} {clock}: insertion {ps(insertion)} ps above {limits['insertion_ps']:g}")
                if skew > limits["skew_ps"]:
                    faults.append(f"clocks {corner} {mode} {clock}: skew {ps(skew)} ps above {limits['skew_ps']:g}")
    for session in timing.values():
        unclocked = session.first("clocks", "unclocked")
        tree = session.first("report", "tree")
        if unclocked and unclocked["sinks"] and tree and tree["built"]:
            faults.append(f"clocks {session.name}: {unclocked['sinks']} sinks without exactly one clock, first {unclocked['first']}")
        for domain in session.all("clocks", "domain"):
            if domain["clock"] not in DOMAINS[session.mode]:
                faults.append(f"clocks {session.name}: unexpected clock {domain['clock']} at {domain['sinks']} sinks")
    lines += ["", "Clock arrivals at the sinks (ps); earliest and latest sink of the rising edge", ""]
    lines += table(rows, ["mode", "clock", "corner", "sinks", "insertion", "skew", "slew", "earliest sink", "latest sink"])
    slews = [(figure["TT"]["slew_ps"], clock) for clocks in figures.values() for clock, figure in clocks.items() if "TT" in figure]
    worst_slew = max(slews) if slews else None
    if worst_slew:
        lines += ["", f"worst clock slew at a sink at TT: {ps(worst_slew[0])} ps on {worst_slew[1]} (sign-off limit {SLEW_LIMIT_TT_PS:g} ps)"]
    verdict(lines, faults, timing.values())
    return lines, {"pass": not faults, "failures": faults, "figures": figures,
                   "worst_slew_tt_ps": worst_slew[0] if worst_slew else None}


def cell_report(context, cells, limits):
    faults = context["inputs"] + (cells.faults if cells else [])
    lines = ["Cell report, wcp", "", f"database     {context['db']}"]
    figures = {}
    if cells and not cells.faults:
        settings = cells.first("cells", "settings")
        classes = {values["name"]: values for values in cells.all("cells", "class")}
        flavours = {values["name"]: values["count"] for values in cells.all("cells", "flavour")}
        std, core = classes["std"], cells.first("cells", "core")["area"]
        slvt = flavours.get("SL", 0)
        share = slvt / std["count"] if std["count"] else float("inf")
        utilization = (std["area"] + classes["tap"]["area"] + classes["macro"]["area"]) / core
        target, tolerance = settings["utilization"], settings["utilization_tolerance"]
        within = abs(utilization - target) <= tolerance
        lines += [
            f"limits       SLVT at most {100 * limits['slvt_share']:g}% of standard cells; utilization is listed against its",
            f"             {100 * target:g}% target with the flow's {100 * tolerance:g}% tolerance and is not judged here",
            "", "Cells", "",
        ]
        lines += table([[label, classes[key]["count"], f"{classes[key]['area']:.2f}"] for label, key in (
            ("standard cells", "std"), ("taps", "tap"), ("fillers and decaps", "filler"), ("macros", "macro"),
            ("hold buffers, in the standard cells", "hold"))], ["class", "count", "area (um2)"])
        lines += ["", "Threshold voltage of the standard cells", ""]
        lines += table([[name, count, f"{100 * count / std['count']:.2f}%"] for name, count in sorted(flavours.items())],
                       ["suffix", "cells", "share"])
        lines += ["", "Figures", ""]
        lines += table([
            ["SLVT share of standard cells", f"{100 * share:.3f}%", f"at most {100 * limits['slvt_share']:g}%"],
            ["core area (um2)", f"{core:.2f}", ""],
            ["utilization, (standard cells + taps + macros) / core", f"{100 * utilization:.2f}%",
             f"{100 * target:g}% +/- {100 * tolerance:g}% ({'within' if within else 'outside'})"],
            ["hold buffers", classes["hold"]["count"], ""],
        ], ["figure", "value", "target"])
        figures = {"std_cells": std["count"], "std_area_um2": std["area"], "taps": classes["tap"]["count"],
                   "tap_area_um2": classes["tap"]["area"], "fillers": classes["filler"]["count"],
                   "macros": classes["macro"]["count"], "macro_area_um2": classes["macro"]["area"], "core_area_um2": core,
                   "utilization": utilization, "slvt_cells": slvt, "slvt_share": share,
                   "hold_buffers": classes["hold"]["count"], "flavours": flavours}
        if not std["count"]:
            faults.append("cells: no standard cells in the database")
        if share > limits["slvt_share"]:
            faults.append(f"cells: SLVT {slvt} of {std['count']} standard cells ({100 * share:.3f}%), above {100 * limits['slvt_share']:g}%")
    else:
        lines += ["", "Cells: not measured"]
        faults.append("cells: not measured")
    verdict(lines, faults, [cells] if cells else [])
    return lines, {"pass": not faults, "failures": faults, "figures": figures}


def git_commit(root, document):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        # the document itself is left out, since a new run rewrites it
        inside = os.path.relpath(os.path.abspath(document), root)
        paths = [".", f":(exclude){inside}"] if not inside.startswith("..") else ["."]
        changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no", "--", *paths],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        return f"unknown (git failed: {error})"
    return f"``{head}`` with local changes" if changes else f"``{head}``"


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header, *rows]:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines + [""]


def literal(text):
    return f"``{text}``" if text and text != "-" else "none"


def document(summary, provenance):
    reports = summary["reports"]
    hold, clocks, limits = reports["hold"], reports["clocks"], summary["limits"]
    extracted = summary["spef"] is not None
    title = "Hold and clock report"
    lines = [
        ".. Generated by scripts/block_reports.py (make reports). Edits are lost when it runs again.",
        "",
        "=" * len(title), title, "=" * len(title), "",
        f"This report is generated by ``scripts/block_reports.py`` for run ``{provenance['run']}`` at commit {provenance['commit']}. "
        f"It reads the database ``{summary['database']}`` ({summary['database_file'] or 'not found'}) and "
        + (f"the extracted parasitics of ``{summary['spef']}``." if extracted else
           "parasitics estimated from the placement, because no SPEF was given. These are not sign-off figures."),
        "",
    ]

    lines += ["Result", "======", ""]
    verdicts = [[name, "pass" if reports[name]["pass"] else "fail", len(reports[name]["failures"])] for name in REPORTS]
    lines += rst_table(["report", "result", "failures"], verdicts, [30, 20, 20])
    failures = list(dict.fromkeys(fault for name in REPORTS for fault in reports[name]["failures"]))
    if failures:
        lines += ["The following items fail::", ""]
        lines += [f"   {fault}" for fault in failures] + [""]

    lines += ["Hold slack", "==========", ""]
    lines += [
        f"Hold must be met at SS, TT and FF in both modes (slack at least {limits['hold_slack_ps']:g} ps), with every min-delay "
        "check counted (hold, removal and clock gating) and one corner loaded in each session. "
        "The figures are summed over the path groups, and ``hold.rpt`` lists each group.",
        "",
    ]
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            values = hold["hold_totals_ps"].get(f"{corner}_{mode}")
            rows.append([corner, mode, *([ps(values["wns"]), ps(values["tns"]), values["failing"], values["endpoints"]]
                                         if values else ["not measured", "", "", ""])])
    lines += rst_table(["corner", "mode", "WNS (ps)", "TNS (ps)", "failing endpoints", "endpoints"], rows)

    lines += ["Hold buffers", "============", ""]
    buffers = hold["buffers"]
    lines += [
        "Hold buffers are the instances whose names match ``" + summary["hold_pattern"] + "`` (as ``repair_timing -hold`` names them) "
        "and every instance of the HB delay cells, which the flow frees for hold repair alone. "
        f"Their area must stay within {100 * limits['hold_buffer_share']:g}% of the standard-cell area, which counts every cell "
        "except taps, fillers, decaps and macros.",
        "",
    ]
    if buffers:
        lines += rst_table(["count", "area (um2)", "standard cells (um2)", "share", "limit"],
                           [[buffers["count"], f"{buffers['area_um2']:.2f}", f"{buffers['std_area_um2']:.2f}",
                             f"{100 * buffers['share']:.2f}%", f"{100 * limits['hold_buffer_share']:g}%"]])
    else:
        lines += ["The hold buffers were not measured.", ""]

    lines += ["Sources", "-------", ""]
    lines += [
        "Each hold buffer is traced in the database to the driver of its chain and to the chain's final loads. "
        "The trace passes through other hold buffers and through plain buffers (``BUFx``), because a port or macro pin "
        "can sit behind one. The first of these rules that matches decides the source:",
        "",
        "#. capture bus: the driver is one of the ports ``cap_data``, ``cap_valid`` or ``cap_trig`` (250 ps minimum input delay),",
        "#. macros: the driver or a final load is a pin of one of the nine macros,",
        "#. shift: the driver or a final load is a ``scan_in`` or ``scan_out`` port, an SI pin of a scan flop, "
        "a lockup latch (``scan_lockup_*``) or the gate in front of ``scan_out`` (``scan_out_gate_*``),",
        "#. other: none of the above.",
        "",
    ]
    sources, through = hold.get("sources"), hold.get("setup_through_buffers_ss", {})
    if sources:
        total_area = sum(values["area"] for values in sources.values())
        rows = [[SOURCE_LABELS[name], sources[name]["count"], f"{sources[name]['area']:.2f}",
                 f"{100 * sources[name]['area'] / total_area:.1f}%" if total_area else "-"] for name in SOURCES]
        lines += rst_table(["source", "count", "area (um2)", "share of hold buffer area"], rows, [46, 14, 20, 20])
        traced = hold["traced"]
        lines += [f"Of these, {traced['overlaps']} match more than one rule and {traced['unconnected']} have no driver or no load. "
                  "``hold_buffers.rpt`` of the run lists every buffer with its source, driver and loads.", ""]
    else:
        lines += ["The sources were not traced.", ""]

    lines += ["Setup through the hold buffers", "------------------------------", ""]
    lines += [
        "A buffer added for hold at FF also delays the path at SS. The table gives the worst setup slack at SS in func "
        "over the paths through the hold buffers of each source, and the endpoints that fail setup on such paths. "
        "It is not judged here, because setup is judged by the sign-off.",
        "",
    ]
    rows = [[SOURCE_LABELS[name], *through_row(through[name])[:2], literal(through[name]["from"]),
             literal(through[name]["buffer"].rsplit("/", 1)[0]), literal(through[name]["to"])]
            for name in (*SOURCES, "all") if name in through]
    if rows:
        lines += rst_table(["hold buffers", "WNS (ps)", "failing endpoints", "startpoint", "hold buffer", "endpoint"], rows)
    else:
        lines += ["No hold buffer was found, so no path was searched.", ""]

    lines += ["Clock trees", "===========", ""]
    lines += [
        f"Each tree must keep skew within {limits['skew_ps']:g} ps and insertion delay within {limits['insertion_ps']:g} ps at every corner. "
        "The arrivals are the late arrivals of the rising source edge at the register and macro clock pins. "
        "Skew and insertion delay are those of the worse source edge, as judged. "
        "In shift, ``scan_clk`` is measured over the sinks of all three trees together.",
        "",
    ]
    rows = []
    for mode in MODES:
        for clock in DOMAINS[mode]:
            for corner in CORNERS:
                values = clocks["figures"].get(mode, {}).get(clock, {}).get(corner)
                rows.append([clock, corner, *([values["sinks"], ps(values["rise_min_ps"]), ps(values["rise_mean_ps"]),
                                               ps(values["rise_max_ps"]), ps(values["insertion_ps"]), ps(values["skew_ps"])]
                                              if values else ["not measured", "", "", "", "", ""])])
    lines += rst_table(["clock", "corner", "sinks", "earliest (ps)", "mean (ps)", "latest (ps)", "insertion (ps)", "skew (ps)"], rows)
    lines += ["The plain-text reports ``hold.rpt``, ``clocks.rpt`` and ``cells.rpt`` and the figures in ``reports.json`` "
              "are written next to the database of the run."]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", help="extracted parasitics; without it, placement estimates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reports", default=",".join(REPORTS), help="some of hold, clocks, cells")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help=f"tighten a target, to see its check fail ({', '.join(LIMITS)})")
    parser.add_argument("--hold-buffer-pattern", default=HOLD_PATTERN, help="regular expression on instance names")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "reports.rst"), help="generated report; empty for none")
    parser.add_argument("--run", help="run name in the document; the name of the --out folder by default")
    args = parser.parse_args()
    args.threads = int(os.environ.get("FLOW_THREADS", "2"))
    wanted = [name.strip() for name in args.reports.split(",") if name.strip()]
    if not wanted or set(wanted) - set(REPORTS):
        raise SystemExit(f"block_reports: --reports takes some of {', '.join(REPORTS)}")
    tightened = read_limits(args)
    defaults = {name: value for name, (_, value) in LIMITS.items()}
    set_limits(tightened, defaults)
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    # inputs
    inputs = [f"{label} {path} not found" for label, path in (("database", args.db), ("SPEF", args.spef))
              if path is not None and not os.path.isfile(path)]
    stamps = {path: file_stamp(path) for path in (args.db, args.spef) if path and not inputs}
    context = {
        "db": f"{args.db} ({stamps[args.db]})" if stamps else args.db,
        "inputs": inputs,
        "hold_pattern": args.hold_buffer_pattern,
        "parasitics": f"extracted, {args.spef}" if args.spef else "estimated from the placement (no SPEF given), not sign-off parasitics",
    }
    if inputs:
        context["parasitics"] = "none read, nothing was timed: " + "; ".join(inputs)

    # sessions, at most two at once
    sessions = []
    if not inputs:
        script = "report_hold.tcl" if "hold" in wanted else "report_clocks.tcl" if "clocks" in wanted else None
        if script:
            sessions += [Session(f"{corner}_{mode}", script, corner, mode) for corner in CORNERS for mode in MODES]
        if "cells" in wanted or "hold" in wanted:
            sessions.append(Session("cells", "report_cells.tcl"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            list(pool.map(lambda session: run_session(session, args, out), sessions))
    for path, stamp in stamps.items():
        if file_stamp(path) != stamp:
            inputs.append(f"{path} changed while the sessions ran")
    timing = {session.name: session for session in sessions if session.corner}
    cells = next((session for session in sessions if session.name == "cells"), None)
    if cells and not cells.faults:
        defaults["slvt_share"] = cells.first("cells", "settings")["slvt_share_max"]
    limits = set_limits(tightened, defaults)

    summary = {"database": args.db, "database_file": stamps.get(args.db), "spef": args.spef, "parasitics": context["parasitics"],
               "hold_pattern": args.hold_buffer_pattern, "limits": limits, "reports": {}}
    for name in wanted:
        if name == "hold":
            lines, summary["reports"][name] = hold_report(context, timing, cells, limits)
        elif name == "clocks":
            lines, summary["reports"][name] = clock_report(context, timing, limits)
        else:
            lines, summary["reports"][name] = cell_report(context, cells, limits)
        with open(os.path.join(out, f"{name}.rpt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    summary["pass"] = all(report["pass"] for report in summary["reports"].values())
    written = None
    if args.doc and set(wanted) == set(REPORTS):
        provenance = {"run": args.run or os.path.basename(out), "commit": git_commit(ROOT, args.doc)}
        with open(args.doc, "w") as handle:
            handle.write(document(summary, provenance))
        written = args.doc
    with open(os.path.join(out, "reports.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")

    for name, report in summary["reports"].items():
        print(f"block_reports: {name} {'PASS' if report['pass'] else 'FAIL'}")
        for fault in report["failures"]:
            print(f"  {fault}")
    if written:
        print(f"block_reports: wrote {written}")
    elif args.doc:
        print("block_reports: no document written, because it needs the hold, clock and cell reports together")
    return 0 if summary["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
