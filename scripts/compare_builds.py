#!/usr/bin/env python3
"""Compare two builds of the design stage by stage.

Usage: compare_builds.py BUILD_A BUILD_B OUT_DIR [--jobs N] [--tamper LEVEL/STAGE=SCRIPT]

For each level, in flow order, the script compares
  - the synthesized netlist, byte for byte;
  - every stage database, written by OpenROAD as DEF and as a Verilog
    netlist (scripts/stage_digest.tcl) and hashed;
  - the final netlist, parasitics, layout and hand-off views, with the write
    date taken out of the SPEF header and the GDS's library and structure
    dates zeroed (KLayout writes the time of writing there);
  - the figure lines of each stage's log (slack, repair counts, placement and
    routing figures), with clock times and memory figures taken out;
  - sign-off's figures and verdict in build/signoff/LEVEL/report.json, but
    for the figures that time the run itself (their names end in _s, such
    as rtl_simulation_s), which are left out.
It prints one line per item, SAME or DIFFERENT (or MISSING when either build
lacks it), names the first stage of each level that differs, and exits with 1
if anything differs or is missing. --tamper runs SCRIPT on side B's copy of
one stage database before it is written out: the comparison's own bad input.
"""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = {
    "sq_tile": {
        "synth": "sq_tile/synth.v",
        "stages": ["2_floorplan", "3_scan", "4_pdn", "5_place", "6_1_tree", "6_cts",
                   "7_grt", "7_1_droute", "7_route", "8_eco", "final"],
        "files": ["final.v", "final.spef", "final.gds", "views/sq_tile.lef", "views/sq_tile_SS.lib",
                  "views/sq_tile_SS_early.lib", "views/sq_tile_TT.lib", "views/sq_tile_TT_early.lib",
                  "views/sq_tile_FF.lib", "views/sq_tile_FF_early.lib"],
    },
    "mouhoun_sq": {
        "synth": "mouhoun_sq/synth/1_2_yosys.v",
        "stages": ["2_floorplan", "3_scan", "4_pdn", "5_place", "6_1_tree", "6_cts",
                   "7_grt", "7_1_droute", "7_route", "8_eco", "final"],
        "files": ["final.v", "final.spef", "final.gds", "views/mouhoun_sq.lef",
                  "views/mouhoun_sq_SS.lib", "views/mouhoun_sq_TT.lib", "views/mouhoun_sq_FF.lib"],
    },
}

# Stage logs and the stage that each belongs to.
LOGS = [("1_synth", "synth"), ("2_floorplan", "2_floorplan"), ("3_scan", "3_scan"),
        ("4_pdn", "4_pdn"), ("5_place", "5_place"), ("6_1_tree", "6_1_tree"),
        ("6_1_skew", "6_1_tree"), ("6_cts", "6_cts"), ("7_grt", "7_grt"),
        ("7_route", "7_route"), ("8_eco", "8_eco"), ("8_final", "final")]

FIGURE = re.compile(r"wns|tns|RSZ-00|DPL-00(20|21|22)|GRT-0096|DRT-0199|Inserted|Resized|"
                    r"violations|mean arrival|flops|cells held|nets to route|ECO")
CLOCK = re.compile(r"\b\d\d:\d\d:\d\d\b")
VOLATILE = re.compile(r"elapsed|memory|cpu time|peak|runtime|Elapsed", re.I)


def sha(path, skip=None):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        if skip is None:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        else:
            for line in stream:
                if not skip(line):
                    digest.update(line)
    return digest.hexdigest()


def gds_digest(path):
    """Hash a GDS with the dates of BGNLIB (0x01) and BGNSTR (0x05) zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    pos = 0
    while pos + 4 <= len(data):
        length = int.from_bytes(data[pos:pos + 2], "big")
        if length < 4:
            raise ValueError(f"{path}: bad GDS record length {length} at byte {pos}")
        record = data[pos:pos + length]
        if record[2] in (0x01, 0x05):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        pos += length
        if record[2] == 0x04:  # ENDLIB
            break
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return sha(path, skip=lambda line: line.startswith(b"*DATE"))
    return sha(path)


def odb_digest(odb, out, tamper=None):
    env = dict(os.environ, ODB=odb, OUT=out, TAMPER=tamper or "")
    here = os.path.dirname(os.path.abspath(__file__))
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
         os.path.join(here, "stage_digest.tcl")],
        env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(out + ".def"):
        raise RuntimeError(f"stage_digest.tcl failed on {odb}:\n{result.stdout[-2000:]}")
    digests = (sha(out + ".def"), sha(out + ".v"))
    os.remove(out + ".def")
    os.remove(out + ".v")
    return digests


def log_figures(path):
    lines = []
    with open(path, errors="replace") as stream:
        for line in stream:
            if FIGURE.search(line) and not VOLATILE.search(line):
                lines.append(CLOCK.sub("T", line.rstrip()))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tamper", default=None, help="LEVEL/STAGE=SCRIPT, on side B")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    tamper = {}
    if args.tamper:
        key, script = args.tamper.split("=", 1)
        tamper[key] = os.path.abspath(script)

    rows = []  # (level, stage, item, verdict, detail)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level, spec in LEVELS.items():
            for stage in spec["stages"]:
                for side, build in (("a", args.build_a), ("b", args.build_b)):
                    odb = os.path.join(build, level, stage + ".odb")
                    if not os.path.exists(odb):
                        jobs[(level, stage, side)] = None
                        continue
                    out = os.path.join(args.out, f"{side}.{level}.{stage}")
                    script = tamper.get(f"{level}/{stage}") if side == "b" else None
                    jobs[(level, stage, side)] = pool.submit(odb_digest, odb, out, script)
        digests = {key: (job.result() if job else None) for key, job in jobs.items()}

    for level, spec in LEVELS.items():
        first = None

        def record(stage, item, a, b, detail=""):
            nonlocal first
            if a is None or b is None:
                verdict = "MISSING"
            else:
                verdict = "SAME" if a == b else "DIFFERENT"
            if verdict != "SAME" and first is None:
                first = f"{stage} ({item})"
            rows.append((level, stage, item, verdict, detail))

        paths = [os.path.join(build, spec["synth"]) for build in (args.build_a, args.build_b)]
        found = [sha(path) if os.path.exists(path) else None for path in paths]
        record("synth", "netlist", *found)
        logs = {}
        for log, stage in LOGS:
            paths = [os.path.join(build, level, "logs", log + ".log") for build in (args.build_a, args.build_b)]
            if all(os.path.exists(path) for path in paths):
                logs.setdefault(stage, []).append([log_figures(path) for path in paths])
        for stage in ["synth"] + spec["stages"]:
            if stage != "synth":
                a, b = digests[(level, stage, "a")], digests[(level, stage, "b")]
                record(stage, "DEF", a and a[0], b and b[0])
                record(stage, "netlist", a and a[1], b and b[1])
            for pair in logs.get(stage, []):
                detail = ""
                if pair[0] != pair[1]:
                    for line_a, line_b in zip(pair[0] + ["(end)"], pair[1] + ["(end)"]):
                        if line_a != line_b:
                            detail = f"A: {line_a.strip()} | B: {line_b.strip()}"
                            break
                record(stage, "log figures", pair[0], pair[1], detail)
        for name in spec["files"]:
            paths = [os.path.join(build, level, name) for build in (args.build_a, args.build_b)]
            found = [file_digest(path) if os.path.exists(path) else None for path in paths]
            record("final", name, *found)
        reports = [os.path.join(build, "signoff", level, "report.json") for build in (args.build_a, args.build_b)]
        found = []
        for path in reports:
            if os.path.exists(path):
                with open(path) as stream:
                    report = json.load(stream)
                figures = {key: value for key, value in (report.get("figures") or {}).items()
                           if not key.endswith("_s")}
                found.append(json.dumps({"verdict": report.get("verdict"),
                                         "figures": figures}, sort_keys=True))
            else:
                found.append(None)
        detail = ""
        if None not in found and found[0] != found[1]:
            fa, fb = (json.loads(item)["figures"] for item in found)
            changed = sorted(key for key in set(fa) | set(fb) if fa.get(key) != fb.get(key))
            detail = "; ".join(f"{key}: {fa.get(key)} vs {fb.get(key)}" for key in changed[:8])
        record("sign-off", "figures and verdict", *found, detail)
        rows.append((level, "first difference", first or "none", "", ""))

    failed = False
    with open(os.path.join(args.out, "compare.txt"), "w") as report:
        for level, stage, item, verdict, detail in rows:
            line = f"{level:<11} {stage:<16} {item:<28} {verdict}"
            if detail:
                line += f"  {detail}"
            print(line)
            report.write(line + "\n")
            if verdict in ("DIFFERENT", "MISSING"):
                failed = True
        verdict = "DIFFERENT" if failed else "SAME"
        print(f"compare_builds: {verdict}")
        report.write(f"compare_builds: {verdict}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
