#!/usr/bin/env python3
# ============================================================================
# inline_sdc.py : one constraint file with its project sources inlined
# ============================================================================
"""Print an SDC file with each 'source' of another project SDC replaced by
that file's text, so that a hand-off copy stands alone. Sources outside the
project (the sign-off tool's procedures) are kept as they are."""

import re
import sys
from pathlib import Path

PROJECT_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[file normalize \[info script\]\]\]\s+(.+)\]\s*$")


def inline(path, depth=0):
    if depth > 4:
        sys.exit(f"inline_sdc: sources nested too deeply at {path}")
    lines = []
    for line in path.read_text().splitlines():
        match = PROJECT_SOURCE.match(line)
        if match is None:
            if re.match(r"^\s*source\s", line) and "/opt/signoff/" not in line:
                sys.exit(f"inline_sdc: cannot resolve '{line.strip()}' in {path}")
            lines.append(line)
            continue
        target = path.parent.joinpath(*match.group(1).split()).resolve()
        if not target.is_file():
            sys.exit(f"inline_sdc: {target} named in {path} does not exist")
        lines.append(f"# ---- {target.name}, inlined")
        lines.extend(inline(target, depth + 1))
        lines.append(f"# ---- end of {target.name}")
    return lines


if len(sys.argv) != 2:
    sys.exit("usage: inline_sdc.py FILE.sdc")
print("\n".join(inline(Path(sys.argv[1]))))
