#!/usr/bin/env python3
"""usage: source.py PATCH [PATCH ...] OUT_DIR

Copies the frozen sources (rtl, tb, model, tests/cases, design.json) to OUT_DIR,
applies each PATCH there in order and points the copy's design.json at the copy.
"""

import json
import os
import shutil
import subprocess
import sys

FROZEN = ["rtl", "tb", "model", "tests/cases", "design.json"]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    patches = sys.argv[1:-1]
    out = sys.argv[-1]
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    os.chdir(root)
    if os.path.isabs(out) or out.startswith(".."):
        sys.exit("source: OUT_DIR must lie inside the project")

    shutil.rmtree(out, ignore_errors=True)
    for name in FROZEN:
        target = os.path.join(out, name)
        if os.path.isdir(name):
            shutil.copytree(name, target)
        else:
            os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
            shutil.copy2(name, target)
    for patch in patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", out],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or "rej" in result.stdout:
            sys.exit(f"source: {patch} does not apply\n{result.stderr}")

    # the bench keeps reading its vectors from tests/cases, which the patch leaves alone
    path = os.path.join(out, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(out, name) for name in design["files"]]
    design["bench"]["files"] = [os.path.join(out, name) for name in design["bench"]["files"]]
    design["model"] = os.path.join(out, design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
