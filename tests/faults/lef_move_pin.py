# Deliberate test fault: one pin of an abstract moved along its edge

import re
import sys
from pathlib import Path


def main():
    source, target, pin, offset = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    text = Path(source).read_text()
    match = re.search(rf"^(\s*PIN {re.escape(pin)}\n)(.*?)(^\s*END {re.escape(pin)}\s*$)", text, re.S | re.M)
    if not match:
        print(f"fault: no pin {pin} in {source}")
        return 1

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
        return f"{rect.group(1)}{x1:g} {y1 + offset:g} {x2:g} {y2 + offset:g} ;"

    body = re.sub(r"(RECT\s+)([-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+)\s*;", shift, match.group(2))
    Path(target).write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"fault: pin {pin} of {target} moved {offset:g} um north")
    return 0


if __name__ == "__main__":
    sys.exit(main())
