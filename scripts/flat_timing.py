#!/usr/bin/env python3
# Flat timing of the engine with its slices' netlists

import argparse
import concurrent.futures
import gzip
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLICE_BASE = "build/spmv_slice/results/asap7/spmv_slice/base"
# The engine's final result (its ECO), or the folder that FLAT_TIMING_ENGINE_RESULTS names
ENGINE_BASE = os.environ.get("FLAT_TIMING_ENGINE_RESULTS", "build/spmv_engine/results/asap7/spmv_engine/eco")
SLICE_VIEWS = "build/spmv_slice/views"
LIBRARY_LISTS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
RAM_LIBRARIES = ["fakeram_256x128.lib", "fakeram7_256x32.lib"]
SLICE_HOLD_MARGIN_PS = 10.0

misses = []


def say(text):
    sys.stdout.write(f"flat_timing: {text}\n")
    sys.stdout.flush()


development = []


def miss(text):
    misses.append(text)
    say(f"MISS {text}")


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def first_existing(candidates):
    for candidate in candidates:
        if candidate and (ROOT / candidate).exists():
            return candidate
    return None


def parse_arguments():
    env = os.environ.get
    parser = argparse.ArgumentParser(description="Flat timing of spmv_engine with its slices' netlists")
    parser.add_argument("--engine-netlist", default=env("FLAT_TIMING_ENGINE_NETLIST"),
                        help=f"default {ENGINE_BASE}/6_final.v")
    parser.add_argument("--engine-spef", default=env("FLAT_TIMING_ENGINE_SPEF"),
                        help=f"default {ENGINE_BASE}/6_final.spef, else extracted from --engine-odb")
    parser.add_argument("--engine-odb", default=env("FLAT_TIMING_ENGINE_ODB", f"{ENGINE_BASE}/6_final.odb"))
    parser.add_argument("--slice-netlist", default=env("FLAT_TIMING_SLICE_NETLIST"),
                        help=f"default {SLICE_VIEWS}/spmv_slice.v, else {SLICE_BASE}/6_final.v")
    parser.add_argument("--slice-spef", default=env("FLAT_TIMING_SLICE_SPEF"),
                        help="{corner} stands for slow or fast; default "
                        f"{SLICE_VIEWS}/spmv_slice_{{corner}}.spef, else {SLICE_BASE}/6_final.spef")
    parser.add_argument("--platform", default=env("FLAT_TIMING_PLATFORM", os.path.join(
        env("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--vt", default=env("FLAT_TIMING_VT", "LVT RVT SLVT"))
    parser.add_argument("--corners", default=env("FLAT_TIMING_CORNERS", "slow fast"))
    parser.add_argument("--modes", default=env("FLAT_TIMING_MODES", "func shift"))
    parser.add_argument("--out", default=env("FLAT_TIMING_OUT", "build/checks/flat_timing"))
    parser.add_argument("--threads", type=int, default=int(env("FLAT_TIMING_THREADS", "2")),
                        help="sessions run side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=int(env("FLAT_TIMING_TIMEOUT", "3600")),
                        help="seconds for one session")
    parser.add_argument("--unannotated-limit", type=int, default=int(env("FLAT_TIMING_UNANNOTATED_LIMIT", "10")))
    parser.add_argument("--unconstrained-limit", type=int,
                        default=int(env("FLAT_TIMING_UNCONSTRAINED_LIMIT", "0")))
    parser.add_argument("--paths", type=int, default=10, help="worst paths reported for each check")
    parser.add_argument("--slice-count", type=int, default=4)
    parser.add_argument("--sta", default=env("FLAT_TIMING_STA", "sta"))
    parser.add_argument("--openroad", default=env("FLAT_TIMING_OPENROAD", "openroad"))
    parser.add_argument("--no-spef", action="store_true",
                        help="development only: time without parasitics")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="development only: keep the clocks ideal, for a netlist without a clock tree")
    parser.add_argument("--slice-only", action="store_true",
                        help="development only: time the slice alone, without the engine")
    return parser.parse_args()


# The corner's cell libraries as the platform lists them, and the RAMs' typical views
def library_files(arguments, corner):
    makefile = ROOT / arguments.out / "libraries.mk"
    makefile.write_text("include $(PLATFORM_DIR)/config.mk\nprint-libraries:\n\t@echo $($(LIST))\n")
    result = subprocess.run(["make", "-s", "-f", str(makefile), f"PLATFORM_DIR={arguments.platform}",
                             f"ASAP7_USE_VT={arguments.vt}", f"LIST={LIBRARY_LISTS[corner]}",
                             "print-libraries"], capture_output=True, text=True)
    files = result.stdout.split()
    if result.returncode != 0 or not files:
        miss(f"no {corner} library list from {arguments.platform}/config.mk: {result.stderr.strip()}")
        return None
    files += [os.path.join(arguments.platform, "lib", "NLDM", name) for name in RAM_LIBRARIES]
    absent = [name for name in files if not os.path.exists(name)]
    if absent:
        miss(f"{corner} libraries missing: {' '.join(absent)}")
        return None

    # OpenSTA 3.1 disables the unconditional CLK to GCLK arc of ASAP7's clock gates once a
    # conditional one holds, as with SE held high in the shift mode, and the gated registers
    # then get no rising clock edge and no check. The copies keep every arc enabled instead,
    # which changes only the falling edge of the gated clocks.
    copies = []
    for path in files:
        copy, patched = clock_gate_copy(arguments, path)
        if patched:
            say(f"{corner}: {patched} clock-gate arcs made unconditional in {copy}")
        copies.append(copy)
    return copies


# A run-time copy of a library whose clock gates pass both clock edges under case analysis
def clock_gate_copy(arguments, path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        lines = source.readlines()
    if not any("clock_gating_integrated_cell" in line for line in lines):
        return path, 0

    # Drop the conditions of the clock gates' CLK to GCLK arcs, group by group
    kept = []
    group = None
    depth = 0
    cell_is_gate = False
    pin = None
    patched = 0
    for line in lines:
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\")]+)", stripped)
        if match and depth == 1:
            cell_is_gate = False
        if "clock_gating_integrated_cell" in stripped:
            cell_is_gate = True
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)", stripped)
        if match:
            pin = match.group(1)
        if group is None and cell_is_gate and pin == "GCLK" and re.match(r"timing\s*\(", stripped):
            group = [line]
            group_depth = depth
        elif group is not None:
            group.append(line)
        else:
            kept.append(line)
        depth += line.count("{") - line.count("}")
        if group is not None and depth == group_depth:
            text = "".join(group)
            if re.search(r'related_pin\s*:\s*"?CLK"?\s*;', text) and re.search(r"\bwhen\s*:", text):
                group = [entry for entry in group if not re.match(r"\s*(when|sdf_cond)\s*:", entry)]
                patched += 1
            kept.extend(group)
            group = None
    name = os.path.basename(path)
    if name.endswith(".gz"):
        name = name[:-3]
    copy = ROOT / arguments.out / "liberty" / name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(kept))
    return str(copy), patched


# Extract the engine's parasitics in OpenROAD, unless a newer extraction exists
def extract_engine_spef(arguments, odb):
    spef = Path(arguments.out) / "spmv_engine.spef"
    if (ROOT / spef).exists() and (ROOT / spef).stat().st_mtime > (ROOT / odb).stat().st_mtime:
        say(f"engine SPEF {spef} is newer than {odb}, kept")
        return str(spef)
    rules = os.path.join(arguments.platform, "rcx_patterns.rules")
    if not os.path.exists(rules):
        miss(f"extraction rules {rules} are missing")
        return None
    script = ROOT / arguments.out / "extract_engine.tcl"
    script.write_text(f"read_db {ROOT / odb}\n"
                      "define_process_corner -ext_model_index 0 X\n"
                      f"extract_parasitics -ext_model_file {rules}\n"
                      f"write_spef {ROOT / spef}.part\n")
    log = ROOT / arguments.out / "extract_engine.log"
    say(f"extracting the engine's parasitics from {odb}, log in {shown(log)}")
    with open(log, "w") as output:
        result = subprocess.run([arguments.openroad, "-no_init", "-no_splash", "-threads",
                                 str(arguments.threads), "-exit", str(script)], cwd=ROOT,
                                stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(f"{ROOT / spef}.part").exists():
        miss(f"engine extraction failed (exit {result.returncode}), see {log}")
        return None
    os.replace(f"{ROOT / spef}.part", ROOT / spef)
    return str(spef)


# Name each input, the given one or the newest the flow has written
def resolve_inputs(arguments):
    inputs = {}
    inputs["slice_netlist"] = arguments.slice_netlist or first_existing(
        [f"{SLICE_VIEWS}/spmv_slice.v", f"{SLICE_BASE}/6_final.v"]) or f"{SLICE_BASE}/6_final.v"
    if not arguments.slice_only:
        inputs["engine_netlist"] = arguments.engine_netlist or f"{ENGINE_BASE}/6_final.v"
    for corner in arguments.corners.split():
        if arguments.no_spef:
            inputs[f"slice_spef_{corner}"] = ""
            inputs[f"engine_spef_{corner}"] = ""
            continue
        if arguments.slice_spef:
            inputs[f"slice_spef_{corner}"] = arguments.slice_spef.replace("{corner}", corner)
        else:
            inputs[f"slice_spef_{corner}"] = first_existing(
                [f"{SLICE_VIEWS}/spmv_slice_{corner}.spef", f"{SLICE_BASE}/6_final.spef"]) \
                or f"{SLICE_VIEWS}/spmv_slice_{corner}.spef"
    if not arguments.no_spef and not arguments.slice_only:
        engine_spef = arguments.engine_spef or first_existing([f"{ENGINE_BASE}/6_final.spef"])
        if not engine_spef and (ROOT / arguments.engine_odb).exists():
            engine_spef = extract_engine_spef(arguments, arguments.engine_odb)
        if not engine_spef:
            engine_spef = f"{ENGINE_BASE}/6_final.spef"
            if not (ROOT / arguments.engine_odb).exists():
                say(f"no engine SPEF, and no {arguments.engine_odb} to extract one from")
        for corner in arguments.corners.split():
            inputs[f"engine_spef_{corner}"] = engine_spef.replace("{corner}", corner)
    for name, path in sorted(inputs.items()):
        if not path:
            continue
        if (ROOT / path).exists():
            say(f"input {name} {path}")
        else:
            miss(f"missing input: {name} {path}")
    return inputs


# One sta session: one level, mode and corner
def run_session(arguments, inputs, libraries, role, mode, corner):
    folder = ROOT / arguments.out / f"{role}_{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "summary.txt").unlink(missing_ok=True)
    sdc = ROOT / "constraints" / f"spmv_{role}.{mode}.sdc"
    env = dict(os.environ)
    env.update({
        "FLAT_ROLE": role, "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_OUT": str(folder),
        "FLAT_LIBERTY": " ".join(libraries), "FLAT_SDC": str(sdc),
        "FLAT_SLICE_NETLIST": str(ROOT / inputs["slice_netlist"]),
        "FLAT_SLICE_SPEF": str(ROOT / inputs[f"slice_spef_{corner}"]) if inputs[f"slice_spef_{corner}"] else "",
        "FLAT_ENGINE_NETLIST": str(ROOT / inputs["engine_netlist"]) if role == "engine" else "",
        "FLAT_ENGINE_SPEF": str(ROOT / inputs[f"engine_spef_{corner}"])
        if role == "engine" and inputs.get(f"engine_spef_{corner}") else "",
        "FLAT_SLICE_COUNT": str(arguments.slice_count),
        "FLAT_UNANNOTATED_LIMIT": str(arguments.unannotated_limit),
        "FLAT_UNCONSTRAINED_LIMIT": str(arguments.unconstrained_limit),
        "FLAT_PATH_COUNT": str(arguments.paths),
        "FLAT_NO_SPEF": "1" if arguments.no_spef else "0",
        "FLAT_IDEAL_CLOCKS": "1" if arguments.ideal_clocks else "0",
    })
    log = folder / "session.log"
    say(f"{role} {mode} {corner}: sta session started, log in {shown(log)}")
    try:
        with open(log, "w") as output:
            result = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     str(ROOT / "scripts" / "flat_timing.tcl")], cwd=ROOT, env=env,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = f"not started: {error}"
    summary = {"misses": []}
    if (folder / "summary.txt").exists():
        for line in (folder / "summary.txt").read_text().splitlines():
            key, _, value = line.partition("\t")
            if key == "miss":
                summary["misses"].append(value)
            else:
                summary[key] = value
    summary["status"] = status
    summary["folder"] = folder
    return summary


def read_table(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


# Hold at slice endpoints flat against the slice alone, on paths that start inside the slice
def compare_hold(arguments, engine, alone, mode, corner):
    flat_file = engine["folder"] / "hold_endpoints.tsv"
    alone_file = alone["folder"] / "hold_endpoints.tsv"
    if not flat_file.exists() or not alone_file.exists():
        miss(f"{mode} {corner}: hold endpoint lists are missing, so hold in the slice is not compared")
        return None
    reference = {}
    for row in read_table(alone_file):
        if row["start_level"] == "inside":
            reference[row["endpoint"]] = float(row["slack_ps"])
    pairs = []
    for row in read_table(flat_file):
        if row["start_level"] != row["slice"] or row["endpoint"] not in reference:
            continue
        flat = float(row["slack_ps"])
        pairs.append((flat - reference[row["endpoint"]], flat, reference[row["endpoint"]],
                      row["slice"], row["endpoint"]))
    if not pairs:
        say(f"{mode} {corner}: no slice endpoint has a worst hold path from inside its slice both flat "
            "and alone, so none is compared")
        return None
    pairs.sort()
    with open(ROOT / arguments.out / f"hold_compare_{mode}_{corner}.tsv", "w") as output:
        output.write("flat_minus_alone_ps\tflat_ps\talone_ps\tslice\tendpoint\n")
        for pair in pairs:
            output.write("\t".join(f"{value:.1f}" if isinstance(value, float) else value
                                   for value in pair) + "\n")
    worst_flat = min(pairs, key=lambda pair: pair[1])
    result = {
        "compared": len(pairs),
        "median": statistics.median(pair[0] for pair in pairs),
        "least": pairs[0],
        "most": pairs[-1],
        "worst_flat": worst_flat,
        "beyond_margin": sum(1 for pair in pairs if pair[0] <= -SLICE_HOLD_MARGIN_PS),
    }
    say(f"{mode} {corner}: hold at {len(pairs)} slice endpoints, flat minus alone from {pairs[0][0]:.1f} ps "
        f"({pairs[0][3]}/{pairs[0][4]}) to {pairs[-1][0]:.1f} ps, median {result['median']:.1f} ps")
    say(f"{mode} {corner}: worst flat hold inside a slice {worst_flat[1]:.1f} ps at "
        f"{worst_flat[3]}/{worst_flat[4]}, {worst_flat[2]:.1f} ps alone; "
        f"{result['beyond_margin']} endpoints {SLICE_HOLD_MARGIN_PS:.0f} ps or more worse flat, the slice's hold margin")
    return result


def main():
    arguments = parse_arguments()
    os.chdir(ROOT)
    (ROOT / arguments.out).mkdir(parents=True, exist_ok=True)
    corners = arguments.corners.split()
    modes = arguments.modes.split()
    for corner in corners:
        if corner not in LIBRARY_LISTS:
            miss(f"unknown corner {corner}; slow and fast are timed")
            return finish(arguments, [])
    development.extend(flag for flag, given in (("--no-spef", arguments.no_spef),
                                                ("--ideal-clocks", arguments.ideal_clocks),
                                                ("--slice-only", arguments.slice_only)) if given)
    if development:
        say(f"development run with {' '.join(development)}: not a sign-off figure")
    if arguments.no_spef:
        say("running without parasitics (--no-spef): wires have no delay")

    # Find the tools and inputs
    for tool in (arguments.sta, arguments.openroad):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            miss(f"tool {tool} is not installed")
            return finish(arguments, [])
    inputs = resolve_inputs(arguments)
    libraries = {corner: library_files(arguments, corner) for corner in corners}
    if misses:
        return finish(arguments, [])

    # Run every session, the engine flat and the slice alone, one mode and corner a session
    roles = ["slice"] if arguments.slice_only else ["engine", "slice"]
    sessions = [(role, mode, corner) for role in roles for corner in corners for mode in modes]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        futures = {pool.submit(run_session, arguments, inputs, libraries[session[2]], *session): session
                   for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            session = futures[future]
            summary = future.result()
            results[session] = summary
            say(f"{' '.join(session)}: finished (exit {summary['status']})")
            for text in summary["misses"]:
                miss(f"{' '.join(session)}: {text}")
            if summary.get("complete") != "1":
                miss(f"{' '.join(session)}: session did not complete (exit {summary['status']}), "
                     f"see {shown(summary['folder'])}/session.log")

    # Compare hold inside the slices with the slice alone
    comparisons = {}
    if not arguments.slice_only:
        for corner in corners:
            for mode in modes:
                engine = results[("engine", mode, corner)]
                alone = results[("slice", mode, corner)]
                if engine.get("complete") == "1" and alone.get("complete") == "1":
                    comparisons[(mode, corner)] = compare_hold(arguments, engine, alone, mode, corner)
    return finish(arguments, [(session, results[session]) for session in sessions], comparisons)


# Print the table of figures and the verdict
def finish(arguments, results, comparisons=None):
    comparisons = comparisons or {}
    lines = ["Slack in ps. WNS is the worst slack where it is negative, else 0; worst is the worst slack itself.",
             "level   mode  corner  setup_worst  setup_wns   setup_tns  hold_worst  hold_wns    hold_tns  "
             "cross_setup  cross_hold  unannotated  parasitics  clocks"]
    for (role, mode, corner), summary in results:
        def value(key):
            return summary.get(key, "-")
        unannotated = "-"
        if "unannotated_drivers" in summary:
            unannotated = str(int(summary["unannotated_drivers"]) + int(summary["partially_unannotated_drivers"]))
        lines.append(f"{role:7} {mode:5} {corner:7} {value('setup_worst_ps'):>11}  {value('setup_wns_ps'):>9}  "
                     f"{value('setup_tns_ps'):>10}  {value('hold_worst_ps'):>10}  {value('hold_wns_ps'):>8}  "
                     f"{value('hold_tns_ps'):>10}  "
                     f"{value('crossing_setup_worst_ps'):>11}  {value('crossing_hold_worst_ps'):>10}  "
                     f"{unannotated:>11}  {value('parasitics'):10}  {value('clocks')}")
    for (mode, corner), result in comparisons.items():
        if result:
            least = result["least"]
            worst = result["worst_flat"]
            lines.append(f"hold {mode} {corner}: {result['compared']} slice endpoints, flat minus alone from "
                         f"{least[0]:.1f} ps ({least[3]}/{least[4]}) to {result['most'][0]:.1f} ps, median "
                         f"{result['median']:.1f} ps; worst flat {worst[1]:.1f} ps against {worst[2]:.1f} ps "
                         f"alone ({worst[3]}/{worst[4]}); {result['beyond_margin']} endpoints "
                         f"{SLICE_HOLD_MARGIN_PS:.0f} ps or more worse flat")
    for (role, mode, corner), summary in results:
        for check in ("setup", "hold"):
            if f"crossing_{check}_path" in summary:
                lines.append(f"worst {check} across a slice's edge, {mode} {corner}: "
                             f"{summary[f'crossing_{check}_worst_ps']} ps, {summary[f'crossing_{check}_path']}")
    if development:
        lines.insert(0, f"Development run with {' '.join(development)}: not a sign-off figure.")
    report = ROOT / arguments.out / "report.txt"
    report.write_text("\n".join(lines + [f"MISS {text}" for text in misses]) + "\n")
    print("\n".join(lines), flush=True)
    if misses:
        say(f"FAIL, {len(misses)} misses (figures in {shown(report)})")
        return 1
    say(f"PASS (figures in {shown(report)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
