#!/usr/bin/env python3
"""Keeps a level's finished stages when only file dates have changed.

Make compares dates, but a new checkout gives every file a new date. Each
stage's inputs are hashed by content when make has finished it (save, up to
the stage named). check exits with 0 only if every stage up to the one named
is kept. Before a run (restore), the results of every stage whose
inputs still hash the same are touched in stage order, so that make starts at
the first stage whose inputs changed in content.
"""
import glob
import hashlib
import os
import sys
import time

# Each stage: results prefixes, input files, and the sections of the flow
# configuration that it reads.
LEVELS = {
    "core": {
        "config": "flow/core.mk",
        "results": "build/core/results/ihp-sg13g2/leatherback_core/base",
        "objects": "build/core/objects/ihp-sg13g2/leatherback_core/base",
        "stages": [
            ("synth", ["1_", "clock_period.txt", "mem.json"],
             ["rtl/*.sv", "constraints/core_func.sdc"], ["SYNTHESIS", "LIBRARIES"]),
            ("floorplan", ["2_"],
             ["flow/tracks.tcl", "flow/route_layers.tcl", "flow/core_floorplan.tcl", "flow/macros.tcl",
              "flow/core_pdn.tcl", "flow/pins.tcl", "flow/ring.tcl", "flow/setup.tcl"], ["FLOORPLAN"]),
            ("place", ["3_", "scan_chains.txt"],
             ["flow/wire_rc.tcl", "flow/dout_registers.tcl", "flow/scan_stitch.tcl", "flow/resize.tcl", "flow/place.tcl"], ["PLACEMENT"]),
            ("cts", ["4_"],
             ["flow/sram_clock_park.tcl", "flow/buffer_chains.tcl", "flow/clock_paths.tcl", "flow/clock_taps.tcl", "flow/post_cts.tcl",
              "flow/divider_tree.tcl", "flow/shift_hold.tcl", "flow/cts_chains.tcl", "constraints/core_shift.sdc"], ["CLOCK TREE"]),
            ("route", ["5_", "route.guide"], ["flow/grt_margins.tcl", "flow/grt_chains.tcl"], ["ROUTING"]),
            ("eco", ["5_4_eco", "5_5_eco", "5_route"],
             ["flow/eco_extract.tcl", "flow/eco_shift.tcl", "flow/clock_paths.tcl", "flow/divider_tree.tcl", "flow/eco.tcl",
              "flow/eco_route.tcl", "flow/eco_divider.tcl"], []),
            ("final", ["6_"], [], ["FINAL"]),
        ],
    },
    "chip": {
        "config": "flow/chip.mk",
        "results": "build/chip/results/ihp-sg13g2/leatherback_chip/base",
        "objects": "build/chip/objects/ihp-sg13g2/leatherback_chip/base",
        "stages": [
            ("synth", ["1_", "clock_period.txt"],
             ["rtl/*.sv", "constraints/chip_func.sdc", "flow/chip_synth.tcl"], ["SYNTHESIS", "LIBRARIES"]),
            ("floorplan", ["2_"], ["flow/padring.tcl", "flow/chip_*.tcl", "flow/tracks.tcl",
                                   "build/core/views/leatherback_core.lef"], ["FLOORPLAN"]),
            ("place", ["3_"], [], ["PLACEMENT"]),
            ("cts", ["4_"], [], ["CLOCK TREE"]),
            ("route", ["5_", "route.guide"], [], ["ROUTING"]),
            ("final", ["6_"], ["build/core/results/ihp-sg13g2/leatherback_core/base/6_final.gds"], ["FINAL"]),
        ],
    },
}


def config_sections(path):
    sections = {}
    name = "HEADER"
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("# ") and stripped[2:].isupper():
                name = stripped[2:]
            sections.setdefault(name, []).append(line)
    return sections


def stage_hashes(level):
    setting = LEVELS[level]
    sections = config_sections(setting["config"])
    digest = hashlib.sha1()
    for name in ("HEADER", "RUN"):
        digest.update("".join(sections.get(name, [])).encode())
    hashes = []
    for stage, _, patterns, names in setting["stages"]:
        for pattern in patterns:
            for path in sorted(glob.glob(pattern)):
                digest.update(path.encode())
                with open(path, "rb") as handle:
                    digest.update(handle.read())
        for name in names:
            digest.update("".join(sections.get(name, [])).encode())
        hashes.append((stage, digest.hexdigest()))
    return hashes


def stamp_path(level, stage):
    return os.path.join(os.path.dirname(LEVELS[level]["results"].rstrip("/")), "..", "..", "..",
                        "stamps", stage)


def stage_files(level, prefixes):
    results = LEVELS[level]["results"]
    found = []
    for prefix in prefixes:
        found.extend(sorted(glob.glob(os.path.join(results, prefix + "*"))))
    return found


def main():
    action, level = sys.argv[1], sys.argv[2]
    last = sys.argv[3] if len(sys.argv) > 3 else None
    setting = LEVELS[level]
    prefixes = {stage: files for stage, files, _, _ in setting["stages"]}
    clock = [time.time()]
    for stage, digest in stage_hashes(level):
        path = os.path.normpath(stamp_path(level, stage))
        files = stage_files(level, prefixes[stage])
        if action == "save":
            # Only the stages that make has just brought up to date.
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as handle:
                handle.write(digest + "\n")
            if stage == last:
                return
            continue
        saved = open(path).read().strip() if os.path.exists(path) else ""
        if action == "check":
            # Exit status 0 only if the stage named is kept.
            if saved != digest or not files:
                sys.exit(1)
            if stage == last:
                sys.exit(0)
            continue
        if action != "restore":
            sys.exit(f"stamps: unknown action {action}")
        if saved != digest or not files:
            print(f"stamps: {level} starts again at {stage}")
            return
        if stage == "synth":
            for root, _, names in os.walk(setting["objects"]):
                files.extend(os.path.join(root, name) for name in names)
        # Each file keeps its place in the order in which make wrote them.
        for name in sorted(files, key=os.path.getmtime):
            clock[0] += 0.01
            os.utime(name, (clock[0], clock[0]))
    if action == "restore":
        print(f"stamps: {level} is up to date")


if __name__ == "__main__":
    main()
