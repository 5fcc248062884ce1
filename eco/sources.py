#!/usr/bin/env python3
"""Writes an ECO's copy of the design: RTL, testbench and model with the patches of each ECO folder applied in
the order given, and a design file that names the copies. Usage: eco/sources.py OUT_DIR ECO_DIR [ECO_DIR ...]"""
import json
import shutil
import subprocess
import sys
from pathlib import Path

if len(sys.argv) < 3:
    sys.exit(__doc__.strip())
out, ecos = Path(sys.argv[1]), [Path(name) for name in sys.argv[2:]]
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "model"):
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")

patches = []
for eco in ecos:
    if not sorted(eco.glob("*.patch")):
        sys.exit(f"FAIL {eco} holds no patch")
    patches += sorted(eco.glob("*.patch"))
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
