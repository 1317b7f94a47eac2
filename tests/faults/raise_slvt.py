#!/usr/bin/env python3
"""Copy of a stage report whose SLVT count is one cell over 25%: python3 raise_slvt.py REPORT COPY"""
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
total = int(re.search(r"^cells (\d+)\b", text, re.MULTILINE).group(1))
count = total // 4 + 1
text, replaced = re.subn(r"^slvt \d+ cells, [0-9.]+%$", f"slvt {count} cells, {100.0 * count / total:.1f}%", text,
                         flags=re.MULTILINE)
if replaced != 1:
    sys.exit(f"raise_slvt: {source} has {replaced} slvt lines")
open(copy, "w").write(text)
