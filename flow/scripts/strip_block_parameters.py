#!/usr/bin/env python3
"""Drop the parameter lists that Yosys leaves on black-box partition instances.

A black box keeps its module's local parameters as instance parameters, which
OpenSTA cannot read in a netlist; the partitions have no real parameters.
"""

import re
import sys

path = sys.argv[1]
blocks = sys.argv[2:]
text = open(path).read()
pattern = re.compile(rf"^(\s*)({'|'.join(map(re.escape, blocks))}) #\((?:.|\n)*?\n\s*\) (\w+) \(", re.M)
text, count = pattern.subn(r"\1\2 \3 (", text)
plain = re.findall(rf"^\s*(?:{'|'.join(map(re.escape, blocks))}) \w+ \(", text, re.M)
if not plain:
    sys.exit(f"no instance of {', '.join(blocks)} in {path}")
open(path, "w").write(text)
print(f"{path}: parameters dropped from {count} partition instances")
