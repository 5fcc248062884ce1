#!/usr/bin/env python3
"""Rewrites the except list of a sign-off configuration's [frozen] table: the new registers' patterns kept from
the list as it stands (entries with a '*'), then every cell that the ECO's netlist comparison removes.
Usage: eco/frozen_except.py CONFIG.toml CONES_REPORT"""
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit(__doc__.strip())
config, report = Path(sys.argv[1]), Path(sys.argv[2])
text = config.read_text()
match = re.search(r"^except = \[\n(.*?)^\]\n", text, re.M | re.S)
if not match:
    sys.exit(f"FAIL {config} has no except list")
patterns = [entry for entry in re.findall(r'"([^"]+)"', match.group(1)) if "*" in entry]
removed = re.findall(r"^  removed (\S+) \S+$", report.read_text(), re.M)
if not re.search(r"^removed cells (\d+)$", report.read_text(), re.M):
    sys.exit(f"FAIL {report} gives no removed cells")
entries = patterns + sorted(set(removed))
body = "".join(f'  "{entry}",\n' for entry in entries).rstrip(",\n") + "\n"
config.write_text(text[:match.start(1)] + body + text[match.end(1):])
print(f"{config}: {len(patterns)} patterns, {len(set(removed))} removed cells")
