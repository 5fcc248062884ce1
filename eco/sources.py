#!/usr/bin/env python3
"""Writes the ECO's copy of the design: RTL, testbench and model with the ECO's patches applied, and a
design file that names the copies. Usage: eco/sources.py ECO_DIR OUT_DIR"""
import json
import shutil
import subprocess
import sys
from pathlib import Path

eco, out = Path(sys.argv[1]), Path(sys.argv[2])
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "model"):
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")

patches = sorted(eco.glob("*.patch"))
if not patches:
    sys.exit(f"FAIL {eco} holds no patch")
for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out), "-i",
                             str(patch.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL {patch} does not apply:\n{result.stdout}{result.stderr}")
rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
if rejects:
    sys.exit(f"FAIL patch leftovers: {rejects}")

design = json.loads((out / "design.json").read_text())


def moved(path):
    return str(out / path) if Path(path).parts[0] in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"{out}: {len(patches)} patches applied")
