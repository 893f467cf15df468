#!/usr/bin/env python3
# Latest checkpoint of a level
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: latest_checkpoint.py BUILD_FOLDER NAME", file=sys.stderr)
        return 2
    folder, name = Path(sys.argv[1]), sys.argv[2]

    # Take the final database once the flow has written it
    final = folder / "final" / f"{name}.def"
    if final.is_file() and final.with_suffix(".odb").is_file():
        print(final)
        return 0

    # Walk the numbered stages in order, and stop at the first one that is
    # older than the stage before it, which an earlier run left behind
    stages = sorted((int(match.group(1)), path) for path in folder.glob("*.def")
                    if (match := re.match(r"(\d+)_", path.name)) and path.with_suffix(".odb").is_file())
    latest = None
    for _, path in stages:
        if latest and path.stat().st_mtime_ns < latest.stat().st_mtime_ns:
            break
        latest = path
    if latest:
        print(latest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
