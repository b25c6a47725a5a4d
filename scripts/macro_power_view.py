#!/usr/bin/env python3
"""Register file Liberty without its power tables"""
import re
import sys
from pathlib import Path


def strip_power(text):
    out = []
    depth = 0
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping and re.match(r"\s*internal_power\s*\(", line):
            skipping = True
            depth = 0
        if skipping:
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                skipping = False
            continue
        out.append(line)
    if skipping:
        raise SystemExit("macro_power_view: unbalanced internal_power group")
    return "".join(out)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_power_view.py KIT_LIB OUT_LIB")
    source = Path(sys.argv[1])
    text = source.read_text()
    stripped = strip_power(text)
    if "internal_power" in stripped or stripped.count("{") != stripped.count("}"):
        raise SystemExit(f"macro_power_view: could not strip {source}")
    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text(stripped)
    print(f"macro_power_view: wrote {sys.argv[2]} ({text.count('internal_power')} power groups removed)")


if __name__ == "__main__":
    main()
