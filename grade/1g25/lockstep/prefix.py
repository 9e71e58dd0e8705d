#!/usr/bin/env python3
"""Copies an RTL folder with every module it declares renamed PREFIX_NAME.

Usage: prefix.py PREFIX SOURCE_DIR OUT_DIR
"""
import pathlib
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: prefix.py PREFIX SOURCE_DIR OUT_DIR")
prefix, source, out = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
files = sorted(source.glob("*.sv"))
if not files:
    sys.exit(f"prefix.py: no .sv files in {source}")

texts = {path.name: path.read_text() for path in files}
names = set()
for text in texts.values():
    names.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
if "txmac" not in names:
    sys.exit(f"prefix.py: no module txmac in {source}")

pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
out.mkdir(parents=True, exist_ok=True)
for name, text in texts.items():
    (out / f"{prefix}_{name}").write_text(pattern.sub(lambda match: f"{prefix}_{match.group(1)}", text))
print(f"prefix.py: {len(names)} modules of {source} renamed {prefix}_*")
