# Deliberate test fault: object bank 0 of a top netlist enabled and written by scan_en
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()

# Find bank 0's macro and drive both of its enables from the scan enable port,
# so that every shift edge writes it
match = re.search(r"^\s*fakeram_256x128\s+\S*g_bank\\?\[0\\?\]\S*\s*\((.*?)\);", text, re.M | re.S)
if not match:
    raise SystemExit(f"fault: object bank 0 not found in {source}")
body, count = re.subn(r"\.(ce_in|we_in)\s*\([^()]*\)", r".\1(scan_en)", match.group(1))
if count != 2:
    raise SystemExit(f"fault: object bank 0 has {count} enable pins, not 2")
Path(target).write_text(text[:match.start(1)] + body + text[match.end(1):])
print(f"fault: {target} holds object bank 0 with ce_in and we_in on scan_en")
