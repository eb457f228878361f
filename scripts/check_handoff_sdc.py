#!/usr/bin/python3
"""Hand-off constraints in a fresh timer session"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

CHECKS = {"SS": ("setup", "max", "slow"), "FF": ("hold", "min", "fast")}
SRAMS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeram_256x128")
CELL_GROUPS = ("AO_%_211120.lib.gz", "INVBUF_%_220122.lib.gz", "OA_%_211120.lib.gz", "SEQ_%_220123.lib",
               "SIMPLE_%_211120.lib.gz")
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_sense",
    "set_sense", "set_input_delay", "set_output_delay", "set_input_transition", "set_load", "set_driving_cell",
    "set_drive", "set_fanout_load", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_min_pulse_width",
    "set_clock_gating_check", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
    "set_operating_conditions", "set_wire_load_mode", "set_wire_load_model", "set_max_time_borrow",
    "set_data_check", "group_path",
}
SDC_OBJECTS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
MAX_PROBLEMS_SHOWN = 12
ASYNCHRONOUS_NOTE = r"timed by set_max_delay alone, with no port budget: (.+)$"

SESSION = """\
if {[catch {
  foreach lib {%(libs)s} {
    read_liberty $lib
  }
  read_verilog %(netlist)s
  link_design %(level)s

  # Report every leaf without a timing view that is connected, as a hole in the timing
  foreach instance [get_cells *] {
    if {[$instance liberty_cell] ne "NULL"} continue
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        puts "handoff-check: box [get_full_name $instance] ([get_property $instance ref_name])"
        break
      }
    }
    $pins finish
  }

  # Name the endpoints that the asynchronous inputs reach
  foreach port {%(asynchronous)s} {
    foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
      puts "handoff-check: asynchronous [get_full_name $pin]"
    }
  }

  read_spef %(spef)s
  with_output_to_variable messages { read_sdc %(sdc)s }
  foreach line [split $messages \\n] {
    if {[string trim $line] ne ""} { puts "handoff-check: sdc $line" }
  }

  # Time gated clocks and asynchronous pins as the sign-off run does
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  with_output_to_variable messages { check_setup -verbose }
  foreach line [split $messages \\n] {
    if {[string trim $line] ne ""} { puts "handoff-check: setup $line" }
  }
  puts "handoff-check: worst max [worst_slack -max]"
  puts "handoff-check: worst min [worst_slack -min]"
} message]} {
  puts "handoff-check: error [string map {\\n { }} $message]"
  exit 1
}
puts "handoff-check: done"
exit 0
"""


def picoseconds(value):
    """A slack for the report line."""
    return "none" if value is None else f"{value:.3f} ps"


def tcl_word(text):
    """A path as one Tcl word."""
    return "{" + text + "}"


def cell_libs(platform, seq_liberty, corner):
    """The kit's cells of all three Vt and the SRAMs at a corner, with the sequential cells from seq_liberty if given."""
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in CELL_GROUPS:
            name = "asap7sc7p5t_" + group.replace("%", f"{vt}_{corner}_nldm")
            folder = seq_liberty if seq_liberty and group.startswith("SEQ_") else os.path.join(platform, "lib/NLDM")
            libs.append(os.path.join(folder, name))
    return libs + [os.path.join(platform, "lib/NLDM", f"{sram}.lib") for sram in SRAMS]


def plain_sdc_problems(path):
    """Commands of an SDC file that are not plain SDC: other commands, variables and scripts."""
    problems, command, number = [], "", 0
    for number, line in enumerate(open(path, errors="replace"), 1):
        command += line.rstrip("\n")
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        text, command = command.strip(), ""
        if not text or text.startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        words = [text.split()[0]] + re.findall(r"\[\s*([^\s\[\]]+)", bare)
        strange = [word for word in words[:1] if word not in SDC_COMMANDS]
        strange += [word for word in words[1:] if word not in SDC_OBJECTS]
        if strange or "$" in bare:
            problems.append(f"not plain SDC at line {number}: {text[:100]}")
    return problems


def read_report(path):
    """A sign-off report."""
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing")
    try:
        return json.load(open(path))
    except ValueError as error:
        raise ValueError(f"{path} cannot be read: {error}")


def signoff_figure(report, path, key):
    """A figure of a sign-off report, in ps."""
    figures = report.get("figures", {})
    if key not in figures:
        raise ValueError(f"{path} has no figure {key}")
    return float(figures[key]) * 1000.0


def asynchronous_inputs(report):
    """Inputs that the sign-off run accepted with a set_max_delay bound and no input delay."""
    ports = []
    for note in report.get("checks", {}).get("constrained", {}).get("notes", []):
        found = re.match(ASYNCHRONOUS_NOTE, note)
        if found:
            ports += [port.strip() for port in found.group(1).split(",")]
    return ports


def setup_findings(lines):
    """check_setup's warnings, each with the objects listed under it."""
    findings = []
    for line in lines:
        if line.startswith("Warning"):
            findings.append((line, []))
        elif findings:
            findings[-1][1].append(line.strip())
        else:
            findings.append((line, []))
    return findings


def run_case(case, arguments):
    """Time one level, mode and corner, and judge it against the sign-off run."""
    revision, level, signoff_name, mode, corner = case
    name = f"{revision}/{level}/{mode}/{corner}"
    check, side, view = CHECKS[corner]
    folder = os.path.join(arguments.handoff, revision, level)
    sdc = arguments.sdc or os.path.join(folder, f"{level}_{mode}.sdc")
    netlist = os.path.join(folder, f"{level}.v")
    spef = os.path.join(folder, f"{level}_{corner}.spef")
    libs = cell_libs(arguments.platform, arguments.seq_liberty, corner)
    if level == arguments.top:
        libs += [os.path.join(arguments.handoff, revision, partition, f"{partition}_{view}.lib")
                 for partition in arguments.partitions]
    started = time.time()
    problems, notes = [], []

    # Read the sign-off figure, and the inputs that the run accepted without a budget
    key = f"{check}_slack_{mode}_{corner}_ns"
    report_path = os.path.join(arguments.signoff, signoff_name, "report.json")
    expected, asynchronous = None, []
    try:
        report = read_report(report_path)
        expected = signoff_figure(report, report_path, key)
        asynchronous = asynchronous_inputs(report)
    except ValueError as error:
        problems.append(str(error))
    missing = [path for path in [netlist, spef, sdc] + libs if not os.path.exists(path)]
    if missing:
        return name, check, None, expected, [f"{path} is missing" for path in missing] + problems, notes, 0.0
    problems += plain_sdc_problems(sdc)

    # One session a case, with nothing in it but the hand-off files and the kit's views
    os.makedirs(arguments.work, exist_ok=True)
    stem = os.path.join(arguments.work, name.replace("/", "_"))
    with open(stem + ".tcl", "w") as script:
        script.write(SESSION % {"libs": " ".join(tcl_word(lib) for lib in libs), "netlist": tcl_word(netlist),
                                "level": level, "spef": tcl_word(spef), "sdc": tcl_word(sdc),
                                "asynchronous": " ".join(tcl_word(port) for port in asynchronous)})
    command = [arguments.sta, "-no_init", "-exit", "-threads", "1", stem + ".tcl"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
        output, status = result.stdout, f"exited with status {result.returncode}" if result.returncode else ""
    except subprocess.TimeoutExpired as error:
        output, status = error.stdout or "", f"timed out after {arguments.timeout:.0f} s"
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
    except OSError as error:
        output, status = "", f"did not start: {error}"
    with open(stem + ".log", "w") as log:
        log.write(output)
    elapsed = time.time() - started

    # Read the session's own lines
    worst, done, reached, setup_lines = {}, False, set(), []
    for line in output.splitlines():
        if not line.startswith("handoff-check: "):
            continue
        kind, _, rest = line[len("handoff-check: "):].partition(" ")
        if kind == "worst":
            which, _, value = rest.partition(" ")
            try:
                worst[which] = float(value)
            except ValueError:
                problems.append(f"unparsed slack line: {line}")
        elif kind == "asynchronous":
            reached.add(rest.strip())
        elif kind == "setup":
            setup_lines.append(rest.rstrip())
        elif kind == "sdc":
            problems.append(f"reading the SDC: {rest.strip()}")
        elif kind == "box":
            problems.append(f"no timing view for the connected cell {rest}")
        elif kind == "error":
            problems.append(f"timer error: {rest}")
        elif kind == "done":
            done = True
        else:
            problems.append(f"unparsed line: {line}")
    if status:
        problems.append(f"the timer {status} (log {stem}.log)")
    if not done:
        problems.append(f"the session did not finish (log {stem}.log)")

    # Judge check_setup: only what the sign-off run accepted may remain
    for warning, objects in setup_findings(setup_lines):
        if "missing set_input_delay" in warning and objects and set(objects) <= set(asynchronous):
            notes.append(f"no input delay on {', '.join(objects)}, bounded by set_max_delay as in the sign-off run")
        elif "unconstrained endpoint" in warning and objects and set(objects) <= reached:
            notes.append(f"{len(objects)} unconstrained endpoints in the fan-out of {', '.join(asynchronous)}")
        elif "unconstrained endpoint" in warning:
            loose = [item for item in objects if item not in reached]
            problems.insert(0, f"unconstrained endpoints reported: {warning} {' '.join(loose[:MAX_PROBLEMS_SHOWN])}")
        else:
            problems.append(f"check_setup: {warning} {' '.join(objects[:MAX_PROBLEMS_SHOWN])}")

    # Judge the worst slack of the corner's own check
    found = worst.get(side)
    if found is None:
        problems.append(f"no worst {check} slack in the session's output")
    elif expected is not None and abs(found - expected) > arguments.bound_ps:
        problems.append(f"{check} slack differs from the sign-off run by {found - expected:+.3f} ps")
    return name, check, found, expected, problems, notes, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--case", action="append", required=True,
                        help="REVISION/LEVEL=SIGNOFF_NAME, such as eco/eue_tile=eue_tile_eco")
    parser.add_argument("--top", default="eue_top")
    parser.add_argument("--partitions", nargs="*", default=["eue_tile", "eue_agg"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(CHECKS))
    parser.add_argument("--sdc", help="constraints to read in place of the hand-off SDC of a single case and mode")
    parser.add_argument("--work", default="build/checks/handoff_sdc")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    parser.add_argument("--seq-liberty", help="folder of the sequential cells' Liberty to read in place of the kit's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800.0)
    parser.add_argument("--bound-ps", type=float, default=1.0)
    arguments = parser.parse_args()

    cases = []
    for spec in arguments.case:
        place, _, signoff_name = spec.partition("=")
        revision, _, level = place.partition("/")
        if not (revision and level and signoff_name):
            parser.error(f"--case {spec} is not REVISION/LEVEL=SIGNOFF_NAME")
        cases += [(revision, level, signoff_name, mode, corner) for mode in arguments.modes
                  for corner in arguments.corners]
    if arguments.sdc and len(cases) != len(arguments.corners):
        parser.error("--sdc needs a single case and mode")

    print(f"handoff-sdc: {len(cases)} sessions, {arguments.jobs} at a time, bound {arguments.bound_ps} ps")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, check, found, expected, problems, notes, elapsed in pool.map(lambda case: run_case(case, arguments),
                                                                               cases):
            difference = "none" if found is None or expected is None else f"{found - expected:+.3f} ps"
            verdict = "FAIL" if problems else "PASS"
            print(f"{verdict} handoff-sdc/{name}: {check} {picoseconds(found)}, sign-off {picoseconds(expected)}, "
                  f"difference {difference} ({elapsed:.0f} s)")
            for note in notes:
                print(f"  note: {note}")
            for problem in problems[:MAX_PROBLEMS_SHOWN]:
                print(f"  {problem}")
            if len(problems) > MAX_PROBLEMS_SHOWN:
                print(f"  and {len(problems) - MAX_PROBLEMS_SHOWN} more")
            results.append(verdict)
            sys.stdout.flush()

    failed = results.count("FAIL")
    print(f"handoff-sdc: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
