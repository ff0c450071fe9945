#!/usr/bin/env python3
"""Copies a DEF with its first placed component moved by one 0.054 um site, a bad input of the top check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"(\+ PLACED \( )(-?[0-9]+)( -?[0-9]+ \))", text)
if not match:
    sys.exit(f"no placed component in {source}")
text = text[:match.start()] + f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}" + text[match.end():]
open(target, "w").write(text)
print(f"moved the first placed component of {source} by one site into {target}")
