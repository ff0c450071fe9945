"""Bad case for the four-state check: the slice's reset pin register never sees the reset."""

import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
text = open(netlist).read()
text, count = re.subn(r"\.D\(rst_n\)", ".D(1'b1)", text)
if count != 1:
    sys.exit(f"{count} registers take rst_n in {netlist}, 1 expected")
open(output, "w").write(text)
print("the reset pin register is tied inactive")
