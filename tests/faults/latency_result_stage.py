# Deliberate test fault: a second register stage in the row's result repeater
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()

# Delay the valid bits by one more edge, which the egress then sees a cycle late
edits = [
    ("    // Valid bits\n", "    // Valid bits\n\n    reg [3:0] valid_delay;\n"),
    ("            valid_out <= 4'd0;\n", "            valid_out <= 4'd0;\n            valid_delay <= 4'd0;\n"),
    ("            valid_out <= valid_in;\n", "            valid_delay <= valid_in;\n            valid_out <= valid_delay;\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        raise SystemExit(f"fault: '{old.strip()}' not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
print(f"fault: {target} holds a result repeater with two stages")
