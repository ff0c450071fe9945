"""Writes a netlist that holds one copy of a level, with every port of the level brought out."""
import re
import sys

netlist, module, wrapper, output = sys.argv[1:5]

with open(netlist) as channel:
    text = channel.read()
match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not match:
    sys.exit(f"no module {module} in {netlist}")
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", match.group(2), re.M)
if not declarations:
    sys.exit(f"module {module} in {netlist} declares no ports")

lines = [f"module {wrapper} (" + ", ".join(name for _, _, name in declarations) + ");"]
for direction, width, name in declarations:
    lines.append(f"  {direction} {width or ''}{name};")
lines.append(f"  {module} u_{module} (")
lines.append(",\n".join(f"    .{name}({name})" for _, _, name in declarations))
lines.append("  );")
lines.append("endmodule")
with open(output, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"wrote {output}: {wrapper} with {len(declarations)} ports of {module}")
