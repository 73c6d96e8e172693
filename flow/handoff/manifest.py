"""Hand-off sources against their sign-off reports, the manifest and README, and the manifest's check."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

HANDOFF = os.environ.get("HANDOFF", "build/handoff")
WORK = os.environ.get("HANDOFF_WORK", "build/handoff_work")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
TILE_VIEWS = "build/dpa_tile/views"
LEVELS = {
    "dpa_tile": {
        "results": "build/dpa_tile/results/asap7/dpa_tile/eco",
        "logs": "build/dpa_tile/logs/asap7/dpa_tile/eco",
        "signoff": "build/dpa_tile/signoff",
        "flow": "tile flow, eco variant (make dpa_tile-eco)",
    },
    "mirid_dpa": {
        "results": "build/mirid_dpa/results/asap7/mirid_dpa/base",
        "logs": "build/mirid_dpa/logs/asap7/mirid_dpa/base",
        "signoff": "build/mirid_dpa/signoff",
        "flow": "top flow (make mirid_dpa-finish)",
    },
}
TILE_VIEWS_RUN = "make dpa_tile-views (flow/dpa_tile/views.tcl)"
COLUMNS = ("file", "bytes", "sha256", "database", "made_by", "run", "commit", "note")
PLACEMENT = ("flow/dpa_tile/bitslice.tcl", "flow/dpa_tile/geometry.tcl", "flow/dpa_tile/slices.tcl",
             "flow/dpa_tile/global_place.tcl")
MODEL = ("model/mirid_model.py", "model/gen_cases.py", "model/test_mirid_model.py")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def report_path(level):
    return os.path.join(LEVELS[level]["signoff"], "report.json")


def database(level):
    return os.path.join(LEVELS[level]["results"], "6_final.odb")


def spef_source(level, corner):
    return os.path.join(LEVELS[level]["signoff"], "parasitics", corner.upper() + ".spef")


# Sources
# Each file a view is made from must be the one that its level's sign-off read, and both verdicts
# must be PASS. The SPEF files are not among a report's inputs: the sign-off wrote them into the
# folder of the same run, which it empties first.
def sources():
    tile = LEVELS["dpa_tile"]["results"]
    top = LEVELS["mirid_dpa"]["results"]
    held = {
        "dpa_tile": [database("dpa_tile"), f"{tile}/6_final.gds",
                     "constraints/dpa_tile/func.sdc", "constraints/dpa_tile/shift.sdc"],
        "mirid_dpa": [database("mirid_dpa"), f"{top}/6_final.gds",
                      "constraints/mirid_dpa/func.sdc", "constraints/mirid_dpa/shift.sdc",
                      report_path("dpa_tile"), f"{TILE_VIEWS}/dpa_tile.lef"]
                     + [f"{TILE_VIEWS}/dpa_tile_{corner}.lib" for corner in CORNERS],
    }
    failures = []
    for level, paths in held.items():
        path = report_path(level)
        try:
            with open(path) as handle:
                content = json.load(handle)
        except (OSError, ValueError) as error:
            failures.append(f"{path}: {error}")
            continue
        if content.get("verdict") != "PASS":
            failures.append(f"{path}: verdict {content.get('verdict')}, not PASS")
        inputs = content.get("inputs", {})
        for source in paths:
            if source not in inputs:
                failures.append(f"{source}: not among the inputs of {path}")
            elif not os.path.exists(source):
                failures.append(f"{source}: missing")
            elif sha256(source) != inputs[source]:
                failures.append(f"{source}: changed since {path} was written")
            else:
                print(f"{source}: as signed off in {path}")
        for corner in CORNERS:
            if not os.path.exists(spef_source(level, corner)):
                failures.append(f"{spef_source(level, corner)}: missing")
    for failure in failures:
        print("FAIL " + failure)
    print("sources: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# Figures from the views
def clock_tree_paths(path):
    """{"min": (rise, fall), "max": (rise, fall)} of the clock tree path arcs in a Liberty model, in ps."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for side in ("min", "max"):
        match = re.search(side + r"_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\)\s*;"
                          r"\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\)", text)
        if not match:
            raise SystemExit(f"{path}: no {side}_clock_tree_path arc")
        found[side] = (float(match.group(1)), float(match.group(2)))
    return found


def scan_en_timed(path):
    """Whether a Liberty model has arcs on scan_en, as it has when its views left scan_en free."""
    with open(path) as handle:
        match = re.search(r'pin\("scan_en"\)\s*\{\s*direction : input;\s*capacitance : [0-9.]+;\s*(timing\(\))?',
                          handle.read())
    if not match:
        raise SystemExit(f"{path}: no scan_en pin")
    return bool(match.group(1))


def insertion(corner):
    """{"rise": (early, late, skew, written early, written late), "fall": ...} in ps, from the top's views
    session: the measured insertion and what write_timing_model had put in the clock tree path arcs."""
    path = os.path.join(WORK, f"mirid_dpa_{corner}_insertion.tsv")
    rows = {}
    with open(path) as handle:
        for line in handle.read().splitlines()[1:]:
            edge, *values = line.split("\t")
            rows[edge] = tuple(float(value) for value in values)
    if set(rows) != {"rise", "fall"} or any(len(values) != 5 for values in rows.values()):
        raise SystemExit(f"{path}: a rise and a fall row of five figures expected")
    return rows


def lef_layers(path):
    """{"supply": layers, "blocked": layers}: the metal of the VDD and VSS pins and of the obstructions."""
    with open(path) as handle:
        text = handle.read()
    found = {"supply": set(), "blocked": set()}
    for net in ("VDD", "VSS"):
        match = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.MULTILINE | re.DOTALL)
        if match:
            found["supply"] |= set(re.findall(r"LAYER (M\d+)", match.group(1)))
    match = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.MULTILINE | re.DOTALL)
    if match:
        found["blocked"] = set(re.findall(r"LAYER (M\d+)", match.group(1)))
    if not found["supply"] or not found["blocked"]:
        raise SystemExit(f"{path}: no supply pins or no obstructions")
    return {key: ", ".join(sorted(values, key=lambda layer: int(layer[1:]))) for key, values in found.items()}


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def commit():
    changed = git("status", "--porcelain", "--untracked-files=no")
    return git("rev-parse", "--short=12", "HEAD") + ("+changes" if changed else "")


def pair(values):
    return "%.1f/%.1f" % values


# Manifest
def entries(run, signoffs):
    """Rows of (file, database, made_by, run, note), in the README's order."""
    rows = []
    for level, places in LEVELS.items():
        results, logs, odb = places["results"], places["logs"], database(level)
        here = os.path.join(HANDOFF, level)
        layout_log = f"flow/handoff/layout.tcl, log {logs}/handoff_layout.log"

        if level == "dpa_tile":
            gds_note = "no metal fill"
        else:
            gds_note = "the tile's GDS merged in, the SRAMs named without layout, no metal fill"
        rows.append((f"{here}/{level}.gds", odb, f"copy of {results}/6_final.gds", places["flow"], gds_note))

        lef = f"{here}/{level}.lef"
        layers = lef_layers(lef)
        lef_note = (f"write_abstract_lef -bloat_occupied_layers, VDD and VSS pins on {layers['supply']}, "
                    f"blocked {layers['blocked']}")
        if level == "dpa_tile":
            rows.append((lef, odb, f"copy of {TILE_VIEWS}/dpa_tile.lef", TILE_VIEWS_RUN, lef_note))
        else:
            rows.append((lef, odb, layout_log, run, lef_note))

        rows.append((f"{here}/{level}.v", odb, layout_log, run, "no fill, decap or tap cells, no supply pins"))
        rows.append((f"{here}/{level}_physical.v", odb, layout_log, run, "every cell, with supply pins"))

        same = len({sha256(spef_source(level, corner)) for corner in CORNERS}) == 1
        spef_note = ("extract_parasitics with rcx_patterns.rules, the platform's one rule set; "
                     + ("the same extraction for SS, TT and FF" if same else "an extraction of its own per corner"))
        for corner in CORNERS:
            rows.append((f"{here}/{level}_{corner}.spef", odb, f"copy of {spef_source(level, corner)}",
                         signoffs[level], spef_note))

        for corner in CORNERS:
            lib = f"{here}/{level}_{corner}.lib"
            paths = clock_tree_paths(lib)
            arcs = f"clock tree path arcs min {pair(paths['min'])} max {pair(paths['max'])} ps rise/fall"
            if level == "dpa_tile":
                rows.append((lib, odb, f"copy of {TILE_VIEWS}/dpa_tile_{corner}.lib", TILE_VIEWS_RUN,
                             f"clk_core insertion to the flops, from its {arcs}"))
                continue
            measured = insertion(corner)
            early = (measured["rise"][0], measured["fall"][0])
            late = (measured["rise"][1], measured["fall"][1])
            stated = paths["min"] + paths["max"]
            if any(abs(value - figure) > 0.01 for value, figure in zip(stated, early + late)):
                raise SystemExit(f"{lib}: the clock tree path arcs are not the measured insertion")
            note = (f"clk_core insertion to every flop and SRAM, each tile's tree included, from its {arcs}, "
                    f"set from the views session's measurement (write_timing_model had written min "
                    f"{pair((measured['rise'][3], measured['fall'][3]))} max "
                    f"{pair((measured['rise'][4], measured['fall'][4]))} ps)")
            rows.append((lib, odb, f"flow/handoff/views.tcl, log {logs}/handoff_views_{corner}.log", run, note))

        for mode in MODES:
            for corner in CORNERS:
                rows.append((f"{here}/{level}_{mode}_{corner}.sdc", odb,
                             f"flow/handoff/constraints.tcl from constraints/{level}/{mode}.sdc, "
                             f"log {logs}/handoff_{mode}_{corner}.log", run,
                             "port budgets against the register nearest the mean clock arrival at this corner"))
    return rows


def paragraphs(*texts):
    return "\n\n".join(textwrap.fill(" ".join(text.split()), 96) for text in texts)


def readme_text(run, revision, signoffs, rows):
    databases = "\n".join(f"  {level:9}  {database(level)}, sha256 {sha256(database(level))[:16]}\n"
                          f"  {'':9}  {signoffs[level]}" for level in LEVELS)
    views = "\n".join(f"  {os.path.relpath(row[0], HANDOFF):34} {os.path.getsize(row[0]):>11,} bytes" for row in rows)
    layers = {level: lef_layers(os.path.join(HANDOFF, level, f"{level}.lef")) for level in LEVELS}
    abstracts = "\n".join(f"  {level:9}  supply pins on {layers[level]['supply']}, blocked {layers[level]['blocked']}"
                          for level in LEVELS)

    # Insertion
    table = ["  corner  level      rise early  rise late  rise skew  fall early  fall late  fall skew"]
    for corner in CORNERS:
        for level in LEVELS:
            paths = clock_tree_paths(os.path.join(HANDOFF, level, f"{level}_{corner}.lib"))
            (rise_early, fall_early), (rise_late, fall_late) = paths["min"], paths["max"]
            table.append(f"  {corner.upper():6}  {level:9}  {rise_early:10.1f}  {rise_late:9.1f}  "
                         f"{rise_late - rise_early:9.1f}  {fall_early:10.1f}  {fall_late:9.1f}  "
                         f"{fall_late - fall_early:9.1f}")
    written = ", ".join(f"{pair((insertion(corner)['rise'][3], insertion(corner)['rise'][4]))} ps at {corner.upper()}"
                        for corner in CORNERS)

    # Scan
    timed = {level: all(scan_en_timed(os.path.join(HANDOFF, level, f"{level}_{corner}.lib")) for corner in CORNERS)
             for level in LEVELS}
    if all(timed.values()):
        scan_text = "The views of both levels leave scan_en free, so their models carry the scan arcs as well."
    elif timed["mirid_dpa"]:
        scan_text = ("The top's views leave scan_en free, so its models carry the scan arcs as well. The tile's "
                     "models were written with scan_en held at 0 and have no arc on it.")
    else:
        scan_text = "The models were written with scan_en held at 0 and have no arc on it."

    pinned = "\n".join(f"  {path:28} git blob {git('rev-parse', 'HEAD:' + path)[:12]}, sha256 {sha256(path)[:16]}"
                       for path in PLACEMENT + MODEL)
    same = all(len({sha256(spef_source(level, corner)) for corner in CORNERS}) == 1 for level in LEVELS)

    return f"""Mirid-DPA hand-off views

{paragraphs(f'''These are the views of dpa_tile, the hardened tile, and of mirid_dpa, the array that holds
eight of them, made by {run} at commit {revision}. Every view comes from the databases that
passed sign-off:''')}

{databases}

{paragraphs('''MANIFEST.tsv lists every file with its size, its sha256, the database it came from, what made
it and in which run. `make handoff-check` holds the files to the manifest and reads each one in a
tool.''')}

Views

{views}

{paragraphs('''Each level has its GDS, its LEF abstract, a netlist for timing and simulation (no fill, decap
or tap cells, no supply pins), a physical netlist with every cell and its supply pins, SPEF, Liberty
at SS, TT and FF, and the SDC of both modes (func and shift) at each corner. The tile's LEF and
Liberty are the views that the top's own sign-off read, and its GDS is the one merged into the
top's. The SRAMs (fakeram) have no layout in the kit, so the top's GDS names their cells without
drawing them. Each abstract blocks every layer it uses over the whole block:''')}

{abstracts}

Parasitics

{paragraphs(f'''ASAP7 in this platform has one set of extraction rules. The sign-off extracted each routed
layout with OpenROAD's extract_parasitics and rcx_patterns.rules and wrote a SPEF for each of its
corners. {"The three files of a level are the same, so the corners differ in their cells alone." if same
else "The files of a level differ between corners."}''')}

Constraints

{paragraphs('''The project's SDC sets each port budget against the register nearest the mean clock arrival,
which it measures on the layout. Each file here is that SDC as the sign-off applies it at one
corner, written out by write_sdc with the reference register resolved, so it needs none of the
project's scripts.''', f'''The Liberty models take the functional constraints without port drivers.
{scan_text} Chip-level functional timing must hold scan_en at 0 itself.''')}

Clock insertion from clk_core (ps, without source latency or OCV derate)

{chr(10).join(table)}

{paragraphs(f'''These are the min and max clock tree path arcs of each Liberty model. The tile's end at its
flops. The top's were measured in the session that wrote its model, to every flop and SRAM clock
pin, each tile's own tree from its view included, and replace the arcs that write_timing_model
wrote: it ends an arc at a tile pin whenever a tile flop is the earliest or latest sink, and so
gave rise early and late {written}.''')}

Placement script

{paragraphs('''flow/dpa_tile/bitslice.tcl places and fixes every bin flop of the four lanes on its site in the
bit-slice columns, with the geometry in flow/dpa_tile/geometry.tcl. The tile flow runs it as the
floorplan's post-tapcell hook (POST_TAPCELL_TCL in flow/dpa_tile/config.mk), so that''')}

  make dpa_tile-floorplan

{paragraphs('''runs it on the tile's database, with PROJECT_FLOW set to the project's flow folder. It writes
the site of every flop to build/dpa_tile/bitslice_sites.tsv (BITSLICE_SITES).''')}

{paragraphs('''The S3 logic of each lane (read mux, forward mux, adder and the operand, forward and addend
registers) follows in the hook after global placement (POST_GLOBAL_PLACE_TCL,
flow/dpa_tile/global_place.tcl). flow/dpa_tile/slices.tcl finds those cells from the netlist, each
with its bit, and the hook moves each into its slice before detailed placement, so that''')}

  make dpa_tile-place

{paragraphs('''places the whole tile. scripts/check_floorplan.tcl reports where the bin flops and the S3
cells lie.''')}

Reference model

{paragraphs('''model/mirid_model.py is the bit-exact reference of the dot products and the result stream,
in Python 3 with no other package. mirid_model.result_stream(weight_beats, activation_beats, lanes)
gives the expected result beats for a weight stream of (tuser, data) words and an activation
stream. From the repository's root:''')}

  python3 model/test_mirid_model.py      the model's own tests (make model-test)
  python3 model/gen_cases.py --out DIR   the testbench's stream and result files (make cases)

The files at {revision}:

{pinned}
"""


def write():
    run = "make handoff " + datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    revision = commit()
    signoffs = {}
    for level in LEVELS:
        with open(report_path(level)) as handle:
            verdict = json.load(handle)["verdict"]
        signoffs[level] = f"signoff run signoff/{level}.toml, {verdict}, report.json {sha256(report_path(level))[:12]}"

    present = {os.path.join(folder, name) for folder, _, names in os.walk(HANDOFF) for name in names}
    present -= {os.path.join(HANDOFF, "MANIFEST.tsv"), os.path.join(HANDOFF, "README.txt")}
    rows = entries(run, signoffs)
    listed = {row[0] for row in rows}
    if listed - present or present - listed:
        raise SystemExit("views missing: " + " ".join(sorted(listed - present))
                         + "; files not in the manifest: " + " ".join(sorted(present - listed)))

    readme = os.path.join(HANDOFF, "README.txt")
    with open(readme, "w") as handle:
        handle.write(readme_text(run, revision, signoffs, rows))
    rows.append((readme, "", "flow/handoff/manifest.py", run, ""))

    with open(os.path.join(HANDOFF, "MANIFEST.tsv"), "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for file, odb, made_by, made_in, note in rows:
            fields = (os.path.relpath(file, HANDOFF), str(os.path.getsize(file)), sha256(file), odb, made_by,
                      made_in, revision, note)
            handle.write("\t".join(fields) + "\n")
    print(f"manifest: {len(rows)} files, {run}, commit {revision}")
    return 0


# Check
# Every listed file is there with its size and sha256, and nothing else is.
def check(out):
    lines = []
    path = os.path.join(HANDOFF, "MANIFEST.tsv")
    try:
        with open(path) as handle:
            table = [line.split("\t") for line in handle.read().splitlines()]
    except OSError as error:
        table = []
        lines.append(f"FAIL {error}")
    if table and tuple(table[0]) != COLUMNS:
        lines.append(f"FAIL {path}: the header is not {' '.join(COLUMNS)}")
    if len(table) < 2:
        lines.append(f"FAIL {path} lists no file")
    listed = set()
    for fields in table[1:]:
        if len(fields) != len(COLUMNS):
            lines.append(f"FAIL {path}: a row of {len(fields)} fields, {fields[0]}")
            continue
        name, size, digest = fields[:3]
        listed.add(name)
        file = os.path.join(HANDOFF, name)
        if not os.path.exists(file):
            lines.append(f"FAIL {name}: missing")
        elif str(os.path.getsize(file)) != size or sha256(file) != digest:
            lines.append(f"FAIL {name}: size or sha256 differs from the manifest")
        else:
            lines.append(f"ok   {name}")
    for folder, _, names in os.walk(HANDOFF):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), HANDOFF)
            if relative != "MANIFEST.tsv" and relative not in listed:
                lines.append(f"FAIL {relative}: not in the manifest")
    failures = sum(line.startswith("FAIL") for line in lines)
    lines.append(f"{len(listed)} files listed, {failures} failures")
    lines.append("verdict " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(out, "w") as handle:
        handle.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("sources", "write", "check"))
    parser.add_argument("--out", default=os.path.join(WORK, "check", "manifest.txt"))
    arguments = parser.parse_args()
    if arguments.command == "sources":
        return sources()
    if arguments.command == "write":
        return write()
    return check(arguments.out)


if __name__ == "__main__":
    sys.exit(main())
