#!/usr/bin/env python3
"""Writes the [frozen] table of an ECO's sign-off configuration from the ECO's change report."""
import argparse
import re
import sys


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def names(items):
    return "".join(f'  "{name}",\n' for name in sorted(set(items)))


def def_nets(path):
    """Connections, use and routing of each regular net of a DEF."""
    nets = {}
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    for record in text[start:end].split("\n    - ")[1:]:
        name = record.split(None, 1)[0]
        head = record.split("+", 1)[0]
        pins = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
        # The wires as a set of segments, since the router may write the same wires in another order
        routing = record.find("+ ROUTED")
        segments = re.split(r"\+ ROUTED|\n\s*NEW ", record[routing:]) if routing >= 0 else []
        nets[name] = {"pins": pins, "clock": "+ USE CLOCK" in record,
                      "routing": frozenset(segment.strip().rstrip(";").strip() for segment in segments
                                           if segment.strip())}
    return nets


def instance_pins(nets):
    """The net on each pin of each instance."""
    pins = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            pins.setdefault(inst, {})[pin] = name
    return pins


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Fill and decap cells are left out of the slice's table, since the frozen check does not count them.
def slice_table(args, out):
    removed_gates = []
    added_registers = []
    with open(args.changes) as report:
        for line in report:
            words = line.split()
            if len(words) < 3:
                continue
            if words[0] == "removed" and not words[2].startswith(("FILLER", "DECAP")):
                removed_gates.append(words[1])
            elif words[0] == "added" and words[2].startswith("SDF"):
                added_registers.append(words[1])
    if not added_registers:
        fail(f"{args.changes} lists no added register")
    out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
    out.write("except = [\n")
    out.write("  # the new register, a new sink on the nearest leaf of the tree\n")
    out.write(names(added_registers))
    out.write("  # gates of the old read-data cone of cfg_rdata[2], which nothing reads after the change\n")
    out.write(names(removed_gates))
    out.write("]\n")
    reason = ("The ECO adds the DROP_SEEN register and its cone, and the register is a new sink on the nearest "
              "leaf of the clock tree. It removes the dead gates of the old cone of cfg_rdata[2]. Every other cell "
              "keeps its place, and the tree keeps its cells and its other sinks.")
    if args.level == "slice_release":
        reason = ("Release 1.2 leaves the slice as the 1.1 ECO made it, so the table is the 1.1 ECO's, started "
                  "from the routed 1.0 slice. " + reason)
    out.write(f'reason = "{reason}"\n')


# At the top, the nets that are gone or new, and those whose connections or wires changed, are found by
# comparing each net of the start and the final DEF.
def top_table(args, out):
    buffers = []
    loads = []
    ports = []
    patch_cells = []
    patch_registers = []
    swept = []
    patch_rewired = []
    chain_rewired = []
    rerouted = set()
    with open(args.changes) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "added":
                buffers.append(words[1])
                ports.append(words[3])
            elif words[0] == "rewired":
                loads.append(unescape(words[1]))
            elif words[0] == "patch_added":
                (patch_registers if words[2].startswith("SDF") else patch_cells).append(unescape(words[1]))
            elif words[0] == "patch_removed":
                swept.append(unescape(words[1]))
            elif words[0] == "patch_rewired":
                patch_rewired.append(unescape(words[1]))
            elif words[0] == "chain_rewired":
                chain_rewired.append(unescape(words[1]))
            elif words[0] == "rerouted":
                rerouted.add(words[1])
    if not buffers:
        fail(f"{args.changes} lists no added buffer")
    if not patch_registers:
        fail(f"{args.changes} lists no added register of the merge patch")
    start = def_nets(args.start)
    final = def_nets(args.final)
    # A net counts where its wires changed, and a net that is gone where it had wires.
    removed_nets = sorted(unescape(name) for name in set(start) - set(final) if start[name]["routing"])
    new_nets = sorted(unescape(name) for name in set(final) - set(start))
    touched = set(ports) | {f"eco_desc_in_net_{index}" for index in range(len(buffers))}
    changed = sorted(unescape(name) for name in final
                     if name in start and name not in touched and start[name]["routing"] != final[name]["routing"])
    # Cells of 1.0 whose pins now reach other nets
    start_pins = instance_pins(start)
    final_pins = instance_pins(final)
    listed = set(loads) | set(patch_rewired) | set(chain_rewired) | set(swept)
    reconnected = sorted(unescape(inst) for inst in start_pins
                         if inst in final_pins and start_pins[inst] != final_pins[inst]
                         and unescape(inst) not in listed)
    patterned = ("eco_desc_in_", "eco_merge_", "desc")
    layers = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]
    out.write('keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]\n')
    out.write("layers = [" + ", ".join(f'"{layer}"' for layer in layers) + "]\n")
    out.write("except = [\n")
    out.write(f"  # the {len(buffers)} new pin buffers and their output nets\n")
    out.write('  "eco_desc_in_*",\n')
    out.write("  # the descriptor input nets, now from each pin to its buffer\n")
    out.write('  "desc*",\n')
    out.write("  # the first gates of the descriptor inputs, which now take the buffers' outputs\n")
    out.write(names(loads))
    out.write("  # the merge patch's gates and nets\n")
    out.write('  "eco_merge_*",\n')
    out.write(f"  # the {len(patch_registers)} new merge registers, new sinks on the nearest leaves of the tree\n")
    out.write(names(patch_registers))
    out.write("  # buffers and gates that the repair of the patch's logic added\n")
    out.write(names(name for name in patch_cells if not name.startswith(patterned)))
    out.write("  # gates of the merge's old cones, which nothing reads after the change\n")
    out.write(names(swept))
    out.write("  # the merge registers whose inputs now take the new cones\n")
    out.write(names(patch_rewired))
    out.write("  # chain flops whose scan input now comes from a new register\n")
    out.write(names(chain_rewired))
    out.write("  # cells of 1.0 whose inputs now take a buffer of the repair\n")
    out.write(names(name for name in reconnected if not name.startswith(patterned)))
    out.write("  # nets of the old cones that are gone, and new nets of the repair\n")
    out.write(names(name for name in removed_nets + new_nets if not name.startswith(patterned)))
    out.write("  # nets whose wires changed: the patch's boundary nets, and neighbours whose wires the router moved to\n")
    out.write("  # make room\n")
    out.write(names(name for name in changed if not name.startswith(patterned)))
    out.write("]\n")
    out.write(f'reason = "The top ECO makes the completion merge meet the cross-lane order rule with both release '
              f'lanes ready: it adds {len(patch_registers)} merge registers (pass counts, bars, pointer holds and a '
              "copy of the release ports of the cycle before), new sinks on the nearest leaves of the tree and on "
              "the nearest scan chains of the merge, copies the changed registers' cones "
              "of the resynthesised netlist with the buffers and sizes of their repair, and removes the merge's "
              f"dead old gates. It adds a buffer at each of the {len(buffers)} descriptor input pins, so that the "
              "top's timing model no longer gives the wire to the first gate as a lumped pin capacitance. The "
              "touched nets are routed again and the router moved wires of the listed neighbouring nets. Every "
              'other cell, net and wire is as in 1.0."\n')


def top_merge_table(args, out):
    added = []
    removed = []
    removed_registers = []
    patch_rewired = []
    chain_rewired = []
    with open(args.changes) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "patch_added":
                added.append(unescape(words[1]))
            elif words[0] == "patch_removed":
                (removed_registers if words[2].startswith("SDF") else removed).append(unescape(words[1]))
            elif words[0] == "patch_rewired":
                patch_rewired.append(unescape(words[1]))
            elif words[0] == "chain_rewired":
                chain_rewired.append(unescape(words[1]))
    if not removed_registers:
        fail(f"{args.changes} lists no removed register of the merge patch")
    start = def_nets(args.start)
    final = def_nets(args.final)
    removed_nets = sorted(unescape(name) for name in set(start) - set(final) if start[name]["routing"])
    new_nets = sorted(unescape(name) for name in set(final) - set(start))
    changed = sorted(unescape(name) for name in final
                     if name in start and start[name]["routing"] != final[name]["routing"])
    start_pins = instance_pins(start)
    final_pins = instance_pins(final)
    listed = set(patch_rewired) | set(chain_rewired) | set(removed) | set(removed_registers)
    reconnected = sorted(unescape(inst) for inst in start_pins
                         if inst in final_pins and start_pins[inst] != final_pins[inst]
                         and unescape(inst) not in listed)
    patterned = ("eco_rules_", "eco_merge_")
    out.write('keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]\n')
    out.write("layers = [" + ", ".join(f'"{layer}"' for layer in LAYERS) + "]\n")
    out.write("except = [\n")
    out.write("  # the patch's gates and nets\n")
    out.write('  "eco_rules_*",\n')
    out.write("  # buffers and gates that the repair of the patch's logic added\n")
    out.write(names(name for name in added if not name.startswith(patterned)))
    out.write("  # gates of the 1.1 merge, now dead, and those of the 1.0 merge that 1.1 had kept\n")
    out.write('  "eco_merge_*",\n')
    out.write(names(name for name in removed if not name.startswith(patterned)))
    out.write(f"  # the {len(removed_registers)} merge registers of 1.1 that the patch removes, sinks of the tree\n")
    out.write(names(removed_registers))
    out.write("  # the merge registers whose inputs now take the new cones\n")
    out.write(names(patch_rewired))
    out.write("  # chain flops whose scan input now comes from the flop ahead of a removed register\n")
    out.write(names(chain_rewired))
    out.write("  # cells of 1.1 whose inputs now take a buffer of the repair or a new gate\n")
    out.write(names(name for name in reconnected if not name.startswith(patterned)))
    out.write("  # nets that are gone, and new nets of the repair\n")
    out.write(names(name for name in removed_nets + new_nets if not name.startswith(patterned)))
    out.write("  # nets whose wires changed: the patch's boundary nets, and neighbours whose wires the router moved to\n")
    out.write("  # make room\n")
    out.write(names(name for name in changed if not name.startswith(patterned)))
    out.write("]\n")
    out.write(f'reason = "The top ECO of 1.2 returns the completion merge to plain round robin, which meets the '
              f"merge's rules as the specification now states them: it removes the {len(removed_registers)} "
              "registers of the 1.1 pass counts, bars and pointer holds, sinks of the tree and flops of one scan "
              "chain, whose next flops take over their scan inputs; copies the cones of the merge's grant, "
              "pointer and count registers from the resynthesised netlist with the buffers and sizes of their "
              "repair; and removes the dead gates of the 1.1 cones. The touched nets are routed again and the "
              'router moved wires of the listed neighbouring nets. Every other cell, net and wire is as in 1.1."\n')


def top_patch_table(args, out, prefix, base, registers_text, reason):
    added = []
    added_registers = []
    removed = []
    patch_rewired = []
    chain_rewired = []
    with open(args.changes) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "patch_added":
                (added_registers if words[2].startswith("SDF") else added).append(unescape(words[1]))
            elif words[0] == "patch_removed":
                removed.append(unescape(words[1]))
            elif words[0] == "patch_rewired":
                patch_rewired.append(unescape(words[1]))
            elif words[0] == "chain_rewired":
                chain_rewired.append(unescape(words[1]))
    if registers_text and not added_registers:
        fail(f"{args.changes} lists no added register of the merge patch")
    if not registers_text and added_registers:
        fail(f"{args.changes} lists {len(added_registers)} added registers, and this patch adds none")
    start = def_nets(args.start)
    final = def_nets(args.final)
    # A net that is gone counts only where its wires are gone too: the sign-off compares wires, not net names,
    # so a net whose every wire another net now carries is no change.
    final_wires = set()
    for net in final.values():
        final_wires |= net["routing"]
    removed_nets = sorted(unescape(name) for name in set(start) - set(final)
                          if start[name]["routing"] and not start[name]["routing"] <= final_wires)
    new_nets = sorted(unescape(name) for name in set(final) - set(start))
    changed = sorted(unescape(name) for name in final
                     if name in start and start[name]["routing"] != final[name]["routing"])
    start_pins = instance_pins(start)
    final_pins = instance_pins(final)
    listed = set(patch_rewired) | set(chain_rewired) | set(removed)
    reconnected = sorted(unescape(inst) for inst in start_pins
                         if inst in final_pins and start_pins[inst] != final_pins[inst]
                         and unescape(inst) not in listed)
    patterned = (prefix,)
    out.write('keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]\n')
    out.write("layers = [" + ", ".join(f'"{layer}"' for layer in LAYERS) + "]\n")
    out.write("except = [\n")
    out.write("  # the patch's gates and nets\n")
    out.write(f'  "{prefix}*",\n')
    if registers_text:
        out.write(f"  # the {len(added_registers)} new registers, {registers_text}\n")
        out.write(names(added_registers))
    out.write("  # buffers and gates that the repair of the patch's logic added\n")
    out.write(names(name for name in added if not name.startswith(patterned)))
    out.write(f"  # gates of the {base} cones, which nothing reads after the change\n")
    out.write(names(name for name in removed if not name.startswith(patterned)))
    out.write("  # the merge and output queue registers whose inputs now take the new cones\n")
    out.write(names(patch_rewired))
    out.write("  # chain flops whose scan input now comes from a new register\n")
    out.write(names(chain_rewired))
    out.write(f"  # cells of {base} whose inputs now take a buffer of the repair or a new gate\n")
    out.write(names(name for name in reconnected if not name.startswith(patterned)))
    out.write("  # nets that are gone, and new nets of the repair\n")
    out.write(names(name for name in removed_nets + new_nets if not name.startswith(patterned)))
    out.write("  # nets whose wires changed: the patch's boundary nets, and neighbours whose wires the router moved to\n")
    out.write("  # make room\n")
    out.write(names(name for name in changed if not name.startswith(patterned)))
    out.write("]\n")
    out.write(reason(len(added_registers)))


def top_rate_table(args, out):
    def reason(registers):
        return (f'reason = "The top ECO of 2.3 lets either release lane take any waiting record, in order by a count '
                f"of the other lane's records of the slice: it adds {registers} registers (the counts "
                "of records ahead and the registered host ready), new sinks on the nearest leaves of the tree and "
                "flops on the nearest scan chains of their modules; copies the cones of the merge's and the output "
                "queues' changed registers from the resynthesised netlist with the buffers and sizes of their "
                "repair; and removes the dead gates of the 2.2 cones. The touched nets are routed again and the "
                'router moved wires of the listed neighbouring nets. Every other cell, net and wire is as in 2.2."\n')
    top_patch_table(args, out, "eco_rate_", "2.2", "new sinks on the nearest leaves of the tree", reason)


def top_step_table(args, out):
    def reason(registers):
        return ('reason = "The top ECO of 2.4 lets a release lane take a slice that the other lane holds only while '
                "the other lane is in step, so that no record waits for one that waits itself: it copies the cones "
                "of the merge's changed registers from the resynthesised netlist with the buffers and sizes of their "
                "repair, adds no register, and removes the dead gates of the 2.3 cones. The touched nets are routed "
                'again and the router moved wires of the listed neighbouring nets. Every other cell, net and wire is '
                'as in 2.3."\n')
    top_patch_table(args, out, "eco_step_", "2.3", "", reason)


LAYERS = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 9)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "slice_release", "top", "top_merge", "top_rate", "top_step"], required=True)
    parser.add_argument("--changes", required=True, help="the ECO's change report")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", help="final DEF, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="eco-frozen-tables", help="the make target that writes the table")
    args = parser.parse_args()
    if args.level in ("top", "top_merge", "top_rate", "top_step") and not args.final:
        fail("the top's table needs --final")
    tables = {"slice": slice_table, "slice_release": slice_table, "top": top_table, "top_merge": top_merge_table,
              "top_rate": top_rate_table, "top_step": top_step_table}

    with open(args.out, "w") as out:
        level = args.level.split("_")[0]
        out.write(f"# Frozen table of the {level} ECO, written by flow/eco/frozen_table.py from\n")
        out.write(f"# {args.changes}; make {args.target} writes it again and says when it changed.\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        tables[args.level](args, out)


if __name__ == "__main__":
    main()
