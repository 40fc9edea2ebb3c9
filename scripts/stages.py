#!/usr/bin/env python3
"""Runs a flow stage only when the content of its inputs has changed.

usage: stages.py run STAGE -- COMMAND...
       stages.py status

A stage is current when its stamp under build/stamps holds the hash of its
inputs (the files below, the stage before it, the tool versions and the
settings in DCE_STAGE_SETTINGS) and its last output exists. A current stage
is skipped and its outputs are touched in order, so that the flow's own
make, which goes by dates, takes them as up to date in a new checkout. A
stage that runs first removes its old outputs and the stamps of the stages
after it.
"""

import glob
import hashlib
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/dce")
STAMPS = os.path.join(ROOT, "build/stamps")


def rtl(folder):
    with open(os.path.join(ROOT, "design.json")) as handle:
        return [os.path.join(folder, os.path.basename(name)) for name in json.load(handle)["files"]]


# name: (stage before it, inputs, results folder, output prefixes, last output)
STAGES = {
    "synth": (None, ["design.json", "flow/config.mk", "constraints/dce_flow.sdc", "constraints/dce_func.sdc"]
              + rtl("rtl"),
              "base", ["1_", "mem.json", "clock_period.txt"], "1_synth.odb"),
    "floorplan": ("synth", ["flow/outline.tcl", "scripts/scan_swap.tcl", "flow/macros.tcl",
                            "flow/tapcell.tcl", "flow/pdn.tcl"],
                  "base", ["2_"], "2_floorplan.odb"),
    "place": ("floorplan", ["flow/pins.tcl", "flow/post_global_place.tcl", "scripts/scan_stitch.tcl",
                            "flow/place_repair.tcl"],
              "base", ["3_"], "3_place.odb"),
    "cts": ("place", ["flow/cts_prepare.tcl", "flow/cts_repair.tcl", "flow/report.tcl"],
            "base", ["4_"], "4_cts.odb"),
    "route": ("cts", ["flow/grt_report.tcl"], "base", ["5_", "route.guide"], "5_route.odb"),
    "final": ("route", ["flow/layer_rc.tcl", "flow/final_timing.tcl"], "base", ["6_"], "6_final.gds"),
    "eco": ("final", ["flow/eco.tcl"], "eco", ["6_"], "6_final.gds"),
    "abort_synth": (None, ["flow/config.mk", "constraints/dce_flow.sdc", "constraints/dce_func.sdc"]
                    + rtl("build/abort/src/rtl"),
                    "abort", ["1_", "mem.json", "clock_period.txt"], "1_synth.odb"),
    "abort_eco": (("eco", "abort_synth"), ["scripts/eco/cones.py", "flow/eco_function.tcl"],
                  "abort", ["6_0_eco.", "eco_before.", "eco_cells.", "eco_nets."], "6_0_eco.odb"),
    "abort_final": ("abort_eco", ["flow/eco_function_fill.tcl", "flow/layer_rc.tcl", "flow/final_timing.tcl",
                                  "flow/report.tcl"],
                    "abort", ["6_1_fill.", "6_final.", "6_1_merged.", "eco_after.", "eco_fill."], "6_final.gds"),
    "start_synth": (None, ["flow/config.mk", "constraints/dce_flow.sdc", "constraints/dce_func.sdc"]
                    + rtl("build/start/src/rtl"),
                    "start", ["1_", "mem.json", "clock_period.txt"], "1_synth.odb"),
    "start_eco": (("abort_final", "start_synth"), ["scripts/eco/cones.py", "flow/eco_function.tcl"],
                  "start", ["6_0_eco.", "eco_before.", "eco_cells.", "eco_nets."], "6_0_eco.odb"),
    "start_final": ("start_eco", ["flow/eco_function_fill.tcl", "flow/layer_rc.tcl", "flow/final_timing.tcl",
                                  "flow/report.tcl"],
                    "start", ["6_1_fill.", "6_final.", "6_1_merged.", "eco_after.", "eco_fill."], "6_final.gds"),
    "size_synth": (None, ["flow/config.mk", "constraints/dce_flow.sdc", "constraints/dce_func.sdc"]
                   + rtl("build/size/src/rtl"),
                   "size", ["1_", "mem.json", "clock_period.txt"], "1_synth.odb"),
    "size_eco": (("start_final", "size_synth"), ["scripts/eco/cones.py", "flow/eco_function.tcl"],
                 "size", ["6_0_eco.", "eco_before.", "eco_cells.", "eco_nets."], "6_0_eco.odb"),
    "size_final": ("size_eco", ["flow/eco_function_fill.tcl", "flow/layer_rc.tcl", "flow/final_timing.tcl",
                                "flow/report.tcl"],
                   "size", ["6_1_fill.", "6_final.", "6_1_merged.", "eco_after.", "eco_fill."], "6_final.gds"),
}
ORDER = list(STAGES)


def tools(cache=[]):
    if not cache:
        versions = []
        for command in (["openroad", "-version"], ["yosys", "-V"]):
            result = subprocess.run(command, capture_output=True, text=True)
            versions.append(" ".join(command) + "=" + result.stdout.strip())

        # the constraints source the sign-off's own SDC procedures
        with open("/opt/signoff/sdc.tcl", "rb") as handle:
            versions.append(hashlib.sha256(handle.read()).hexdigest())
        cache.append("\n".join(versions))
    return cache[0]


def digest(stage, cache={}):
    if stage in cache:
        return cache[stage]
    before, inputs, _, _, _ = STAGES[stage]
    hasher = hashlib.sha256()
    hasher.update(tools().encode())
    hasher.update(os.environ.get("DCE_STAGE_SETTINGS", "").encode())
    for previous in ([before] if isinstance(before, str) else before or []):
        hasher.update(digest(previous).encode())
    for name in inputs:
        path = os.path.join(ROOT, name)
        if not os.path.exists(path):
            sys.exit(f"stages: input {name} of {stage} is missing")
        hasher.update(name.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    cache[stage] = hasher.hexdigest()
    return cache[stage]


def stamp_path(stage):
    return os.path.join(STAMPS, stage)


def current(stage):
    _, _, variant, _, last = STAGES[stage]
    if not os.path.exists(os.path.join(RESULTS, variant, last)):
        return False
    try:
        with open(stamp_path(stage)) as handle:
            return handle.read().strip() == digest(stage)
    except FileNotFoundError:
        return False


def outputs(stage):
    _, _, variant, prefixes, _ = STAGES[stage]
    files = []
    for prefix in prefixes:
        files += glob.glob(os.path.join(RESULTS, variant, prefix + "*"))
    return sorted(set(files), key=os.path.getmtime)


def later(stage):
    """Stages that take this one's outputs, directly or through others."""
    found = []
    for name in ORDER:
        before = STAGES[name][0]
        before = [before] if isinstance(before, str) else before or []
        if any(item == stage or item in found for item in before):
            found.append(name)
    return found


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "status":
        for stage in ORDER:
            print(f"{stage:12s} {'current' if current(stage) else 'to run'}")
        return
    if len(sys.argv) < 5 or sys.argv[1] != "run" or sys.argv[3] != "--" or sys.argv[2] not in STAGES:
        sys.exit(__doc__)
    stage = sys.argv[2]
    command = sys.argv[4:]

    if current(stage):
        moment = time.time_ns()
        for index, path in enumerate(outputs(stage)):
            os.utime(path, ns=(moment + index * 1000, moment + index * 1000))
        print(f"stages: {stage} is current, skipped")
        return

    os.makedirs(STAMPS, exist_ok=True)
    for name in [stage] + later(stage):
        if os.path.exists(stamp_path(name)):
            os.remove(stamp_path(name))
    # outputs of an earlier run would look up to date to the flow's make
    for path in outputs(stage):
        os.remove(path)
    print(f"stages: {stage} runs: {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    with open(stamp_path(stage), "w") as handle:
        handle.write(digest(stage) + "\n")


if __name__ == "__main__":
    main()
