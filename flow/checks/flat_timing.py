"""Flat timing of sheki_eq across the top and its four eq_port copies."""

import argparse
import collections
import fnmatch
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TCL = Path(__file__).resolve().with_name("flat_timing.tcl")

LIMITS = {"insertion_ps": 595.0, "skew_ps": 100.0, "setup_slack_ps": 0.0, "hold_slack_ps": 0.0}
UPPER_BOUNDS = {"insertion_ps", "skew_ps"}
CORE_CLOCK = "clk"
PARTITIONS = [f"u_port{index}" for index in range(4)]
GROUPS = [f"{name} flops" for name in PARTITIONS] + [f"{name} SRAMs" for name in PARTITIONS] \
    + ["spine flops", "filter table"]
ROLES = {"SS": ("WC", "slow"), "FF": ("BC", "fast")}
MEMORY_LIBS = ["fakeram7_128x64.lib", "fakeram_256x64.lib"]
SESSION_SECONDS = 3600
INTERFACES = {"rx": ["rx_*"], "sp": ["sp_*"], "reset": ["rst_n", "rst_pin_n"],
              "scan": ["scan_en", "scan_in*", "scan_out*"]}
DIRECTIONS = ("input", "output")
PIN_TOLERANCE_PS = 10.0


class ReadError(Exception):
    pass


def liberty_files(platform, corner):
    """The corner's NLDM files in all three flavours, as the platform's config.mk lists them."""
    kind = ROLES[corner][0]
    makefile = f"include $(PLATFORM_DIR)/config.mk\nprint:\n\t@echo $({kind}_NLDM_LIB_FILES)\n"
    environment = {key: value for key, value in os.environ.items() if not key.endswith("_LIB_FILES")}
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", "-", "print", f"PLATFORM_DIR={platform}",
         "ASAP7_USE_VT=LVT RVT SLVT"],
        input=makefile, capture_output=True, text=True, env=environment)
    files = result.stdout.split()
    if result.returncode or not files:
        raise ReadError(f"{kind}_NLDM_LIB_FILES not found in {platform}/config.mk: {result.stderr.strip()}")
    files += [str(Path(platform) / "lib" / "NLDM" / name) for name in MEMORY_LIBS]
    for name in files:
        require(name, "Liberty")
    for tag in ("LVT", "RVT", "SLVT"):
        if not any(f"_{tag}_" in Path(name).name for name in files):
            raise ReadError(f"no {tag} Liberty at {corner} in {platform}/config.mk")
    return files


def without_gate_condition(lib, out):
    """A run-time copy of a sequential library whose clock gates pass the clock while SE is held.

    OpenSTA times no rising edge through an ICG whose SE is held at 1 (shift mode), because of
    the condition on its CLK to GCLK fall arc, and would leave the flops behind it unclocked. The
    condition is removed from that arc alone, once in each clock-gate cell.
    """
    text = Path(lib).read_text()
    pattern = re.compile(r'(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
    copy, count = pattern.subn(r"\1", text)
    gates = len(re.findall(r"^\s*cell \(ICG", text, re.MULTILINE))
    if count != gates:
        raise ReadError(f"{lib}: {count} clock-gate arcs changed for {gates} clock-gate cells")
    target = out / Path(lib).name
    target.write_text(copy)
    return str(target)


def require(path, what):
    if not Path(path).is_file():
        raise ReadError(f"{what} {path} is missing")
    if Path(path).stat().st_size == 0:
        raise ReadError(f"{what} {path} is empty")


def port_interfaces(rtl):
    """Bits of eq_port's ports by interface and direction, from the port list of its RTL."""
    require(rtl, "partition RTL")
    lines = Path(rtl).read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"\s*module\s+eq_port\b", line)), None)
    if start is None:
        raise ReadError(f"no module eq_port in {rtl}")
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:logic\s+)?(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+),?\s*$")
    bits = collections.Counter()
    ports = 0
    for line in lines[start + 1:]:
        if re.match(r"\s*\);", line):
            break
        match = declaration.match(line)
        if not match:
            if re.match(r"\s*(input|output|inout)\b", line):
                raise ReadError(f"{rtl}: port declaration not understood: {line.strip()}")
            continue
        direction, high, low, name = match.groups()
        ports += 1
        if name == CORE_CLOCK:
            continue
        if direction == "inout":
            raise ReadError(f"{rtl}: port {name} is inout")
        owners = [interface for interface, patterns in INTERFACES.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(owners) != 1:
            raise ReadError(f"{rtl}: port {name} belongs to {len(owners)} boundary interfaces")
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        bits[owners[0], direction] += width
    else:
        raise ReadError(f"{rtl}: the port list of eq_port does not end")
    if not ports:
        raise ReadError(f"{rtl}: eq_port has no ports")
    return dict(bits)


def read_contract(sdc):
    """The pin latency contract of the partition constraints, in ps by corner."""
    require(sdc, "partition constraints")
    block = re.search(r"^set boundary \{\n(.*?)^\}", Path(sdc).read_text(), re.MULTILINE | re.DOTALL)
    if not block:
        raise ReadError(f"{sdc}: no boundary budget (set boundary) with the pin latency contract")
    contract = {}
    for corner, (kind, role) in ROLES.items():
        found = re.findall(rf"^\s*{role}\s+\{{[^}}]*\blatency\s+(\S+)", block.group(1), re.MULTILINE)
        if len(found) != 1:
            raise ReadError(f"{sdc}: {len(found)} pin latency figures for the {role} corner in the boundary budget")
        contract[corner] = number(found[0], f"{sdc}: {role} latency {found[0]}")
    return contract


def session_inputs(options, corner):
    netlists = [options.port_netlist, options.top_netlist]
    require(options.port_netlist, "partition netlist")
    require(options.top_netlist, "top netlist")
    require(options.sdc, "constraints")
    spef = []
    if not options.no_spef:
        top = options.top_spef.replace("{corner}", corner)
        port = options.port_spef.replace("{corner}", corner)
        require(top, "top parasitics")
        require(port, "partition parasitics")
        spef = ["-", top] + [item for name in PARTITIONS for item in (name, port)]
    libs = liberty_files(options.platform, corner)
    return libs, netlists, spef


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def run_session(options, corner, mode, out, netlists=None):
    libs, default_netlists, spef = session_inputs(options, corner)
    liberty = out / "liberty"
    liberty.mkdir(exist_ok=True)
    libs = [without_gate_condition(lib, liberty) if "_SEQ_" in Path(lib).name else lib for lib in libs]
    netlists = netlists or default_netlists
    interfaces = port_interfaces(options.port_rtl)
    stem = out / f"{corner}_{mode}"
    data = stem.with_suffix(".tsv")
    log = stem.with_suffix(".log")
    data.unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLAT_CORNER=corner, FLAT_ROLE=ROLES[corner][1], FLAT_MODE=mode,
                       FLAT_LIBERTY=tcl_list(libs), FLAT_NETLISTS=tcl_list(netlists),
                       FLAT_SPEF=tcl_list(spef), FLAT_SDC=str(Path(options.sdc).resolve()),
                       FLAT_DATA=str(data.resolve()),
                       FLAT_BOUNDARY=" ".join(f"{name} {{{' '.join(patterns)}}}" for name, patterns in INTERFACES.items()))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", str(TCL)]
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            raise ReadError(f"{corner} {mode}: sta ran past {SESSION_SECONDS} s, see {log}")
    session = parse(data, log, result.returncode, interfaces)
    session["seconds"] = time.monotonic() - started
    return session


def number(text, line):
    try:
        value = float(text)
    except ValueError:
        raise ReadError(f"not a number in: {line}")
    if not math.isfinite(value):
        raise ReadError(f"not a finite number in: {line}")
    return value


FIELDS = {"session": 4, "liberty": 2, "netlist": 2, "spef": 3, "physical": 2, "unlinked": 3,
          "reference": 3, "unannotated": 3, "annotation": 4, "check": 7, "sink": 6,
          "unclocked": 4, "entry": 4, "boundary": 10, "duration": 3, "registers": 5, "end": 1}


def parse(data, log, returncode, interfaces):
    """Every record of a session, strictly: an unknown or short line is an error, and so is a
    missing boundary record of any interface and direction that the partition's ports have."""
    session = {"liberty": [], "netlist": [], "spef": [], "unlinked": [], "reference": [],
               "unannotated": [], "strangers": [], "entries": {}, "checks": {}, "sinks": [], "unclocked": [], "errors": [],
               "boundary": {}, "boundary_pins": dict(interfaces), "durations": {},
               "warnings": collections.Counter(), "log": str(log), "data": str(data)}
    if Path(log).is_file():
        for line in Path(log).read_text(errors="replace").splitlines():
            if line.startswith("Error"):
                session["errors"].append(line.strip())
            if re.search(r"\.spef line \d+, .* not found", line):
                session["strangers"].append(line.strip())
            match = re.match(r"Warning (\d+):", line)
            if match and match.group(1) != "1212":
                session["warnings"][match.group(1)] += 1
    if not Path(data).is_file():
        tail = session["errors"][-1] if session["errors"] else f"sta exited with {returncode}"
        raise ReadError(f"no records in {data}: {tail}")
    ended = False
    for number_of_line, line in enumerate(Path(data).read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        where = f"{data}:{number_of_line}: {line}"
        if ended:
            raise ReadError(f"record after the end: {where}")
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise ReadError(f"unparsed record: {where}")
        if kind == "session":
            session["corner"], session["mode"], session["role"] = fields[1:]
        elif kind in ("liberty", "netlist"):
            session[kind].append(fields[1])
        elif kind == "spef":
            session["spef"].append((fields[1], fields[2]))
        elif kind == "physical":
            session["physical"] = int(number(fields[1], where))
        elif kind in ("unlinked", "reference", "unannotated"):
            session[kind].append(tuple(fields[1:]))
        elif kind == "annotation":
            session["annotation"] = tuple(int(number(text, where)) for text in fields[1:])
        elif kind == "check":
            name, worst, total, violators, start, end = fields[1:]
            session["checks"][name] = {
                "worst": None if worst == "none" else number(worst, where),
                "total": number(total, where), "violators": int(number(violators, where)),
                "start": start, "end": end}
        elif kind == "sink":
            name, cell, clock, early, late = fields[1:]
            if cell not in ("flop", "sram"):
                raise ReadError(f"unknown sink kind: {where}")
            session["sinks"].append((name, cell, clock, number(early, where), number(late, where)))
        elif kind == "entry":
            session["entries"][fields[1]] = (number(fields[2], where), number(fields[3], where))
        elif kind == "boundary":
            partition, interface, direction, pins, name, slack, start, end, crosses = fields[1:]
            key = (partition, interface, direction, name)
            if partition not in PARTITIONS or (interface, direction) not in interfaces or name not in ("setup", "hold"):
                raise ReadError(f"unexpected boundary record: {where}")
            if key in session["boundary"]:
                raise ReadError(f"repeated boundary record: {where}")
            if int(number(pins, where)) != interfaces[interface, direction]:
                raise ReadError(f"{pins} pins timed where eq_port has {interfaces[interface, direction]} bits: {where}")
            if slack == "none":
                if (start, end, crosses) != ("-", "-", "-"):
                    raise ReadError(f"boundary record without a slack names a path: {where}")
                session["boundary"][key] = None
            elif crosses != "yes":
                raise ReadError(f"worst path does not cross the copy's boundary on those pins: {where}")
            else:
                session["boundary"][key] = (number(slack, where), start, end)
        elif kind == "duration":
            session["durations"][fields[1]] = number(fields[2], where)
        elif kind == "unclocked":
            session["unclocked"].append(tuple(fields[1:]))
        elif kind == "registers":
            session["registers"] = tuple(int(number(text, where)) for text in fields[1:])
        elif kind == "end":
            ended = True
    if not ended:
        tail = session["errors"][-1] if session["errors"] else f"sta exited with {returncode}"
        raise ReadError(f"{data} stops before its end record: {tail}")
    for key in ("corner", "physical", "registers"):
        if key not in session:
            raise ReadError(f"{data} has no {key} record")
    for key in ("setup", "hold"):
        if key not in session["checks"]:
            raise ReadError(f"{data} has no {key} record")
    expected = [(partition, interface, direction, name) for partition in PARTITIONS
                for interface, direction in sorted(interfaces) for name in ("setup", "hold")]
    missing = [key for key in expected if key not in session["boundary"]]
    if missing:
        raise ReadError(f"{data} lacks {len(missing)} of {len(expected)} boundary records, first {' '.join(missing[0])}")
    if "boundary" not in session["durations"]:
        raise ReadError(f"{data} has no duration record of the boundary queries")
    if returncode:
        raise ReadError(f"sta exited with {returncode} after its end record, see {log}")
    return session


def group_of(name, cell):
    place = next((partition for partition in PARTITIONS if name.startswith(partition + "/")), None)
    if place:
        return f"{place} {'SRAMs' if cell == 'sram' else 'flops'}"
    return "filter table" if cell == "sram" else "spine flops"


def read_limits(path):
    limits = dict(LIMITS)
    if not path:
        return limits
    require(path, "limits file")
    try:
        given = tomllib.loads(Path(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise ReadError(f"limits file {path}: {error}")
    for key, value in given.items():
        if key not in LIMITS:
            raise ReadError(f"limits file {path}: unknown key {key}")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise ReadError(f"limits file {path}: {key} is not a number")
        looser = value > LIMITS[key] if key in UPPER_BOUNDS else value < LIMITS[key]
        if looser:
            raise ReadError(f"limits file {path}: {key} = {value} is looser than the specification's {LIMITS[key]}")
        limits[key] = float(value)
    return limits


def judge(session, limits, extracted, contract):
    """The session's failures, as (item, text), and its group figures."""
    failures = []
    corner, mode = session["corner"], session["mode"]
    label = f"{corner} {mode}"

    if not extracted:
        failures.append((f"{label} parasitics", "none read, so the run is unextracted and cannot pass"))
    for name, cell in session["unlinked"]:
        failures.append((f"{label} link", f"{name} ({cell}) has pins but no timing model"))
    if session["errors"]:
        failures.append((f"{label} log", f"{len(session['errors'])} errors, first: {session['errors'][0]}"))
    if session["strangers"]:
        failures.append((f"{label} parasitics names",
                         f"{len(session['strangers'])} objects of the parasitics not in the netlist, "
                         f"first: {session['strangers'][0]}"))
    if extracted:
        loaded, unloaded, partial = session.get("annotation", (-1, -1, -1))
        if loaded or partial:
            first = session["unannotated"][0][0] if session["unannotated"] else "?"
            failures.append((f"{label} annotation",
                             f"{loaded} loaded drivers unannotated and {partial} partly, first {first}"))

    for name, limit_key in (("setup", "setup_slack_ps"), ("hold", "hold_slack_ps")):
        check = session["checks"][name]
        if check["worst"] is None:
            failures.append((f"{label} {name}", "no constrained path"))
        elif check["worst"] < limits[limit_key]:
            failures.append((f"{label} {name}",
                             f"WNS {check['worst']:.1f} ps below {limits[limit_key]:.0f}, "
                             f"{check['violators']} endpoints violate, TNS {check['total']:.1f} ps"))

    groups = collections.defaultdict(list)
    other_clocks = collections.defaultdict(list)
    seen = collections.Counter()
    for name, cell, clock, early, late in session["sinks"]:
        seen[name] += 1
        if clock == CORE_CLOCK:
            groups[group_of(name, cell)].append(late)
        else:
            other_clocks[f"{group_of(name, cell)} ({clock}, not judged)"].append(late)
    several = [name for name, count in seen.items() if count > 1]
    if several:
        failures.append((f"{label} sinks", f"{len(several)} clock pins reached by several clocks, first {several[0]}"))
    unclocked = collections.Counter(group_of(name, cell) for name, cell, reason in session["unclocked"])
    for group, count in sorted(unclocked.items()):
        first = next(f"{name} ({reason})" for name, cell, reason in session["unclocked"] if group_of(name, cell) == group)
        failures.append((f"{label} {group} clocked", f"{count} clock pins have no propagated arrival, first {first}"))

    flops, memories, flop_cells, memory_cells = session["registers"]
    if flops != flop_cells or memories != memory_cells:
        failures.append((f"{label} registers",
                         f"{flops} flop and {memories} SRAM clock pins timed, against {flop_cells} flop "
                         f"and {memory_cells} SRAM cells in the netlist"))
    counts = {group: len(groups[group]) + unclocked[group] for group in GROUPS}
    for kind in ("flops", "SRAMs"):
        copies = {counts[f"{name} {kind}"] for name in PARTITIONS}
        if len(copies) > 1:
            failures.append((f"{label} partition {kind}", f"the four copies differ: {sorted(copies)}"))

    target = contract[corner]
    for partition in PARTITIONS:
        if partition not in session["entries"]:
            failures.append((f"{label} {partition} clock pin", "no clock arrival at the partition's clock net"))
            continue
        late = session["entries"][partition][1]
        if abs(late - target) > PIN_TOLERANCE_PS:
            failures.append((f"{label} {partition} clock pin",
                             f"{late:.1f} ps, {abs(late - target):.1f} ps from the contract of "
                             f"{target:g} +/- {PIN_TOLERANCE_PS:g}"))

    figures = []
    for group in GROUPS + ["all core sinks"]:
        times = [time for values in groups.values() for time in values] if group == "all core sinks" else groups[group]
        if not times:
            failures.append((f"{label} {group}", "no clock pin timed on the core clock"))
            figures.append((group, 0, None, None, None))
            continue
        high, low = max(times), min(times)
        figures.append((group, len(times), high, low, high - low))
        if high > limits["insertion_ps"]:
            failures.append((f"{label} {group} insertion", f"{high:.1f} ps over {limits['insertion_ps']:.0f}"))
        if high - low > limits["skew_ps"]:
            failures.append((f"{label} {group} skew", f"{high - low:.1f} ps over {limits['skew_ps']:.0f}"))
    for group, times in sorted(other_clocks.items()):
        figures.append((group, len(times), max(times), min(times), max(times) - min(times)))
    return failures, figures


def session_text(session, figures, failures, contract):
    lines = [f"{session['corner']} ({session['role']}), {session['mode']}", ""]
    lines.append(f"  {'check':<6} {'WNS ps':>10} {'TNS ps':>12} {'violators':>10}  worst path")
    for name in ("setup", "hold"):
        check = session["checks"][name]
        worst = "none" if check["worst"] is None else f"{check['worst']:.1f}"
        lines.append(f"  {name:<6} {worst:>10} {check['total']:>12.1f} {check['violators']:>10}  "
                     f"{check['start']} -> {check['end']}")
    lines += ["", f"  {'group':<34} {'sinks':>6} {'max ps':>8} {'min ps':>8} {'skew ps':>8}"]
    for group, count, high, low, skew in figures:
        if high is None:
            lines.append(f"  {group:<34} {count:>6} {'-':>8} {'-':>8} {'-':>8}")
        else:
            lines.append(f"  {group:<34} {count:>6} {high:>8.1f} {low:>8.1f} {skew:>8.1f}")
    entries = []
    by_group = {group: (high, low) for group, count, high, low, skew in figures if high is not None}
    for partition in PARTITIONS:
        if partition not in session["entries"]:
            continue
        pin = session["entries"][partition][1]
        sinks = [by_group[group] for group in (f"{partition} flops", f"{partition} SRAMs") if group in by_group]
        if sinks:
            high = max(high for high, low in sinks) - pin
            low = min(low for high, low in sinks) - pin
            offset = pin - contract[session["corner"]]
            entries.append(f"  {partition:<10} {pin:>12.1f} {offset:>+17.1f} {low:>14.1f} {high:>14.1f}")
    if entries:
        lines += ["", f"  {'partition':<10} {'clock pin ps':>12} {'off contract ps':>17} {'pin to min ps':>14} "
                      f"{'pin to max ps':>14}"] + entries

    lines += ["", f"  {'partition':<10} {'interface':<10} {'direction':<10} {'pins':>5} {'setup worst ps':>15} "
                  f"{'hold worst ps':>14}"]
    order = list(INTERFACES)
    rows = sorted({key[:3] for key in session["boundary"]},
                  key=lambda row: (row[0], order.index(row[1]), DIRECTIONS.index(row[2])))
    for key in rows:
        slacks = ["none" if session["boundary"][key + (name,)] is None else f"{session['boundary'][key + (name,)][0]:.1f}"
                  for name in ("setup", "hold")]
        pins = session["boundary_pins"][key[1:]]
        lines.append(f"  {key[0]:<10} {key[1]:<10} {key[2]:<10} {pins:>5} {slacks[0]:>15} {slacks[1]:>14}")
    notes = []
    if session["reference"]:
        notes.append("I/O budgets referenced to " + ", ".join(f"{pin} ({clock})" for clock, pin in session["reference"]))
    if session["warnings"]:
        notes.append("sta warnings by number: " + ", ".join(f"{code} x{count}" for code, count in sorted(session["warnings"].items())))
    if None in session["boundary"].values():
        notes.append("boundary slack none: no constrained path through those pins")
    notes.append(f"boundary queries took {session['durations']['boundary']:.1f} s of the session's "
                 f"{session['seconds']:.0f} s in sta")
    notes.append(f"{session['physical']} physical-only cells without a timing model")
    notes.append(f"per-pin arrivals and boundary paths in {session['data']}, sta log in {session['log']}")
    if "annotation" in session:
        loaded, unloaded, partial = session["annotation"]
        notes.append(f"parasitics: {loaded} loaded and {unloaded} unloaded drivers unannotated, {partial} partly")
    lines += [""] + [f"  {note}" for note in notes]
    lines += ["", f"  {len(failures)} items missed" if failures else "  every item met", ""]
    return lines


def header(options, limits, extracted, corners, modes, contract):
    lines = ["Flat timing of sheki_eq", "",
             f"Partition netlist: {options.port_netlist}",
             f"Top netlist: {options.top_netlist}"]
    if extracted:
        lines.append(f"Parasitics: top {options.top_spef}, each partition copy {options.port_spef}")
        for level, path in (("top", options.top_spef), ("partition", options.port_spef)):
            if "{corner}" not in path:
                lines.append(f"The {level} parasitics name no corner, so one file serves every corner.")
    else:
        lines.append("Parasitics: none. This run is unextracted: wires count only their pin loads, and it cannot pass.")
    lines += [f"Constraints: {options.sdc}, with the partition memories' 10% derates added",
              f"Corners {', '.join(corners)}; modes {', '.join(modes)}",
              f"Limits: insertion {limits['insertion_ps']:.0f} ps, skew {limits['skew_ps']:.0f} ps, "
              f"setup slack {limits['setup_slack_ps']:.0f} ps, hold slack {limits['hold_slack_ps']:.0f} ps",
              "Insertion is the late arrival of each sink's active clock edge from the clock port, with the "
              "constraints' derates. Skew is the spread of those arrivals. The limits bind the core clock's "
              "sinks, so the fabric clock's are listed but not judged.",
              "A copy's clock pin is timed at the first cells that the partition's clock net reaches, the latest "
              "of them, so its arrival includes the wire from the pin to those cells. Each copy must be within "
              f"{PIN_TOLERANCE_PS:g} ps of the pin latency contract in {options.port_sdc} "
              f"({', '.join(f'{contract[corner]:g} ps at {corner}' for corner in ROLES)}).",
              f"Boundary slacks are the worst setup and hold slacks of the paths through each copy's "
              f"hierarchical pins of one interface and direction, with the ports taken from {options.port_rtl} "
              f"and {CORE_CLOCK} left out. They are reported, not judged, and each path's start and end are "
              "in the session's records.", ""]
    return lines


def check(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "report.txt"
    report.unlink(missing_ok=True)
    limits = read_limits(options.limits)
    contract = read_contract(options.port_sdc)
    extracted = not options.no_spef
    lines = header(options, limits, extracted, options.corners, options.modes, contract)
    failures = []
    unread = []
    for corner in options.corners:
        for mode in options.modes:
            print(f"timing {corner} {mode}", flush=True)
            try:
                session = run_session(options, corner, mode, out)
            except ReadError as error:
                unread.append((f"{corner} {mode}", str(error)))
                lines += [f"{corner}, {mode}", "", f"  not timed: {error}", ""]
                continue
            session_failures, figures = judge(session, limits, extracted, contract)
            failures += session_failures
            lines += session_text(session, figures, session_failures, contract)
    lines += ["Result", ""]
    lines += [f"  ERROR {item}: {text}" for item, text in unread]
    lines += [f"  FAIL {item}: {text}" for item, text in failures]
    verdict = "ERROR" if unread else "FAIL" if failures else "PASS"
    lines += ["", f"FLAT {verdict}"]
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 2 if unread else 1 if failures else 0


def without_clock_buffer(netlist, mutant):
    """The netlist with its first leaf clock buffer deleted, that buffer's name and the number
    of flop and SRAM clock pins that it drove."""
    text = Path(netlist).read_text()
    match = re.search(r"^ *\w+ (clkbuf_leaf_\w+) \(.*?\.Y\(([^()\s]+)\)\);\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ReadError(f"no leaf clock buffer found in {netlist}")
    name, net = match.groups()
    sinks = len(re.findall(r"\.(?:CLK|clk)\(" + re.escape(net) + r"\)", text))
    Path(mutant).write_text(text[:match.start()] + text[match.end():])
    return name, sinks


def with_contract(sdc, target, role, latency):
    """A copy of the partition constraints with another pin latency for one corner role."""
    pattern = re.compile(rf"^(\s*{role}\s+\{{[^}}]*\blatency\s+)\S+", re.MULTILINE)
    copy, count = pattern.subn(rf"\g<1>{latency:g}", Path(sdc).read_text())
    if count != 1:
        raise ReadError(f"{sdc}: {count} {role} latency figures to move")
    Path(target).write_text(copy)
    return target


def self_test(options):
    """Each bad input must be refused or fail the run for its own reason."""
    out = Path(options.out) / "self_test"
    out.mkdir(parents=True, exist_ok=True)
    results = []

    def expect(name, passed, seen):
        results.append((name, passed, seen))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {seen}", flush=True)

    def expect_refused(name, read, phrase):
        try:
            read()
            expect(name, False, "accepted")
        except ReadError as error:
            expect(name, phrase in str(error), str(error))

    # missing input
    missing = argparse.Namespace(**vars(options))
    missing.port_netlist = str(out / "absent.v")
    expect_refused("missing netlist refused", lambda: session_inputs(missing, "SS"), "is missing")

    # looser limits
    loose = out / "loose.toml"
    loose.write_text("skew_ps = 101\n")
    expect_refused("looser limit refused", lambda: read_limits(loose), "looser")

    # baseline, SS functional, as given
    baseline_dir = out / "baseline"
    baseline_dir.mkdir(exist_ok=True)
    base = run_session(options, "SS", "func", baseline_dir)
    contract = read_contract(options.port_sdc)
    base_failures, base_figures = judge(base, LIMITS, not options.no_spef, contract)
    partition_unclocked = [name for name, cell, reason in base["unclocked"] if name.startswith("u_port")]
    expect("baseline partitions fully clocked", not partition_unclocked,
           f"{len(partition_unclocked)} partition clock pins unclocked, {len(base['sinks'])} sinks timed")

    # unparsed record
    broken = baseline_dir / "broken.tsv"
    lines = (baseline_dir / "SS_func.tsv").read_text().splitlines()
    lines.insert(len(lines) // 2, "sink\tu_port0/stray/CLK\tflop\tclk\t12.0")
    broken.write_text("\n".join(lines) + "\n")
    interfaces = port_interfaces(options.port_rtl)
    expect_refused("short record refused", lambda: parse(broken, baseline_dir / "SS_func.log", 0, interfaces),
                   "unparsed record")

    # boundary records
    lines = (baseline_dir / "SS_func.tsv").read_text().splitlines()
    found = [index for index, line in enumerate(lines) if line.startswith("boundary\t") and line.endswith("\tyes")]
    if not found:
        expect("missing boundary record refused", False, "no boundary record with a path at baseline")
    else:
        dropped = baseline_dir / "dropped.tsv"
        dropped.write_text("\n".join(lines[:found[-1]] + lines[found[-1] + 1:]) + "\n")
        expect_refused("missing boundary record refused",
                       lambda: parse(dropped, baseline_dir / "SS_func.log", 0, interfaces), "boundary records")
        astray = baseline_dir / "astray.tsv"
        astray.write_text("\n".join(lines[:found[0]] + [lines[found[0]][:-len("yes")] + "no"] + lines[found[0] + 1:]) + "\n")
        expect_refused("boundary path off its pins refused",
                       lambda: parse(astray, baseline_dir / "SS_func.log", 0, interfaces), "does not cross")

    # pin latency contract
    bare = out / "no_contract.sdc"
    bare.write_text(re.sub(r"^(\s*slow\s+\{[^}]*\b)latency\b", r"\1insertion",
                           Path(options.port_sdc).read_text(), flags=re.MULTILINE))
    expect_refused("constraints without the contract refused", lambda: read_contract(bare), "pin latency")

    arrivals = {partition: late for partition, (early, late) in sorted(base["entries"].items())}
    shown = ", ".join(f"{partition} {late:.1f}" for partition, late in arrivals.items())

    def pin_failures(sdc):
        failures, _ = judge(base, LIMITS, not options.no_spef, read_contract(sdc))
        return [(name, text) for name, text in failures if name.endswith(" clock pin")]

    expected = sorted(partition for partition, late in arrivals.items() if abs(late - contract["SS"]) > PIN_TOLERANCE_PS)
    seen = pin_failures(options.port_sdc)
    expect("baseline judged against the constraints' contract",
           len(arrivals) == len(PARTITIONS) and sorted(name.split()[2] for name, text in seen) == expected,
           f"{contract['SS']:g} ps at SS, arrivals {shown}, failed {[text for name, text in seen] or 'none'}")

    if len(arrivals) == len(PARTITIONS):
        middle = round((max(arrivals.values()) + min(arrivals.values())) / 2, 1)
        spread = max(arrivals.values()) - min(arrivals.values())
        centred = pin_failures(with_contract(options.port_sdc, out / "centred.sdc", "slow", middle))
        expect(f"contract of {middle:g} ps, the copies' middle, passes", (not centred) == (spread <= 2 * PIN_TOLERANCE_PS),
               f"spread {spread:.1f} ps, failed {[text for name, text in centred] or 'none'}")
        moved = pin_failures(with_contract(options.port_sdc, out / "moved.sdc", "slow", middle + 40))
        expect(f"contract moved by 40 ps to {middle + 40:g} ps fails every copy",
               sorted(name.split()[2] for name, text in moved) == PARTITIONS,
               "; ".join(text for name, text in moved) or "none failed")

    # tighter limits file
    passing = [(group, skew) for group, count, high, low, skew in base_figures
               if skew is not None and group in GROUPS and skew <= LIMITS["skew_ps"] and skew >= 1]
    if not passing:
        expect("tighter skew limit fails its group", False, "no group meets the skew limit at baseline to tighten")
    else:
        group, skew = passing[0]
        tight = out / "tight.toml"
        tight.write_text(f"skew_ps = {math.ceil(skew) - 1}\n")
        tight_failures, _ = judge(base, read_limits(tight), not options.no_spef, contract)
        item = f"SS func {group} skew"
        caught = [text for name, text in tight_failures if name == item]
        before = [text for name, text in base_failures if name == item]
        expect("tighter skew limit fails its group", bool(caught) and not before,
               f"{group} skew {skew:.1f} ps, limit {tight.read_text().strip()}: {caught[0] if caught else 'not failed'}")

    # clock buffer removed from the partition
    mutant_dir = out / "mutant"
    mutant_dir.mkdir(exist_ok=True)
    mutant = mutant_dir / "eq_port_mutant.v"
    buffer, sinks = without_clock_buffer(options.port_netlist, mutant)
    cut = run_session(options, "SS", "func", mutant_dir, netlists=[str(mutant), options.top_netlist])
    cut_failures, _ = judge(cut, LIMITS, not options.no_spef, contract)
    lost = collections.Counter(name.split("/")[0] for name, cell, reason in cut["unclocked"])
    caught = sorted(name for name, text in cut_failures if name.endswith(" clocked"))
    expect(f"clock buffer {buffer} removed fails every copy",
           sinks > 0 and all(lost[partition] >= sinks for partition in PARTITIONS) and caught,
           f"{sinks} clock pins on its net, unclocked by copy {dict(sorted(lost.items()))}, failed items {caught}")

    failed = [name for name, passed, seen in results if not passed]
    lines = ["Flat timing self-test", ""] + [f"{'PASS' if passed else 'FAIL'} {name}: {seen}" for name, passed, seen in results]
    lines += ["", f"SELF-TEST {'FAIL' if failed else 'PASS'}"]
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        prog="flat_timing.sh", description=__doc__,
        epilog="Exit status is 0 when every limit is met, 1 when one is missed, and 2 when an input "
               "or a record can't be read.")
    parser.add_argument("--port-netlist", default="build/signoff/eq_port/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/sheki_eq/layout/final.v")
    parser.add_argument("--port-spef", default="build/signoff/eq_port/parasitics/{corner}.spef",
                        help="{corner} becomes SS or FF")
    parser.add_argument("--top-spef", default="build/signoff/sheki_eq/parasitics/{corner}.spef",
                        help="{corner} becomes SS or FF")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics; the run cannot pass")
    parser.add_argument("--sdc", default="constraints/sheki_eq.sdc")
    parser.add_argument("--port-sdc", default="constraints/eq_port.sdc",
                        help="partition constraints that hold the pin latency contract")
    parser.add_argument("--port-rtl", default="rtl/eq_port.sv", help="partition RTL whose ports make the boundary")
    parser.add_argument("--limits", help="TOML file that tightens insertion_ps, skew_ps, setup_slack_ps or hold_slack_ps")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--self-test", action="store_true", help="show that bad inputs fail")
    options = parser.parse_args()
    os.chdir(ROOT)
    options.corners = options.corners.split(",")
    options.modes = options.modes.split(",")
    for corner in options.corners:
        if corner not in ROLES:
            parser.error(f"unknown corner {corner}; use SS or FF")
    for mode in options.modes:
        if mode not in ("func", "shift"):
            parser.error(f"unknown mode {mode}; use func or shift")
    try:
        return self_test(options) if options.self_test else check(options)
    except ReadError as error:
        print(f"FLAT ERROR: {error}")
        if not options.self_test:
            Path(options.out).mkdir(parents=True, exist_ok=True)
            (Path(options.out) / "report.txt").write_text(f"Flat timing of sheki_eq\n\nFLAT ERROR: {error}\n")
        return 2


if __name__ == "__main__":
    sys.exit(main())
