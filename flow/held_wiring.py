#!/usr/bin/env python3
"""Puts the touched nets' wiring from the held route's DEF into the patched DEF, leaving every other line as it was;
a net that kept its wire keeps its lines, and its branch is added to them."""
import argparse
import sys

from net_shapes import Layout, covered
from wiring_diff import Def, DefError, Lef, def_vias


def splice(patched, held, names, kept, branched, lef):
    for name in names:
        for layout in (patched, held):
            if name not in layout.nets:
                raise DefError(f"touched net {name} is missing from {layout.path}")
        old, new = patched.nets[name], held.nets[name]
        if name in kept and name not in branched:
            continue
        if old.pins != new.pins:
            raise DefError(f"net {name} has other pins in {held.path}")
        if old.attributes != new.attributes:
            raise DefError(f"net {name} has other attributes in {held.path}")
        if name in kept:
            if not old.paths:
                raise DefError(f"kept net {name} has no wire in {patched.path}")
            if not new.paths:
                raise DefError(f"kept net {name} got no branch")
            if {path.split()[0] for path in old.paths + new.paths} != {"ROUTED"}:
                raise DefError(f"kept net {name} has wiring other than ROUTED")
        elif old.paths:
            raise DefError(f"net {name} is still routed in {patched.path}")
        # a net of one pin, or none, needs no wire
        elif len(new.pins) > 1 and not new.paths:
            raise DefError(f"net {name} was left unrouted")
    if patched.components != held.components:
        changed = [name for name in set(patched.components) | set(held.components)
                   if patched.components.get(name) != held.components.get(name)]
        raise DefError(f"{len(changed)} components differ between the DEFs, {sorted(changed)[0]} first")
    if any(held.special.get(name) != text for name, text in patched.special.items()):
        raise DefError(f"special nets of {patched.path} differ in {held.path}")

    # vias that the router defined for the new wiring
    new_vias = [name for name in held.vias if name not in patched.vias]
    if new_vias and "VIAS" not in patched.sections:
        raise DefError(f"{patched.path} has no VIAS section for the router's vias")

    # A kept net keeps its own lines, and a branch is added to them as new paths. The router's pin access
    # can lay a wire along the kept wire, on the anchor, which is left out since it adds no metal.
    layout = Layout(patched, lef)
    layout.vias.update(def_vias(held))
    replace = {patched.nets[name].first: name for name in names if name not in kept or name in branched}
    dropped = 0
    lines = []
    index = 0
    while index < len(patched.lines):
        if index in replace:
            name = replace[index]
            net = patched.nets[name]
            entry = held.nets[name]
            if name in kept:
                lines.extend(patched.lines[net.first:net.last - 1])
                last = patched.lines[net.last - 1].rstrip()
                if not last.endswith(";"):
                    raise DefError(f"net {name} does not end its last line in {patched.path}")
                lines.append(last[:-1].rstrip())
                inside = covered(layout, name, entry.paths)
                dropped += sum(inside.values())
                lines.extend(f"      NEW {' '.join(path.split()[1:])}"
                             for path in sorted((entry.paths - inside).elements()))
                lines[-1] += " ;"
            else:
                lines.extend(held.lines[entry.first:entry.last])
            index = net.last
            continue
        if new_vias and index == patched.sections["VIAS"][0]:
            lines.append(f"VIAS {len(patched.vias) + len(new_vias)} ;")
        elif new_vias and index == patched.sections["VIAS"][1]:
            for name in new_vias:
                tokens, first, last = held.vias[name]
                lines.extend(held.lines[first:last])
            lines.append(patched.lines[index])
        else:
            lines.append(patched.lines[index])
        index += 1
    return lines, new_vias, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the edited design, the touched nets unrouted")
    parser.add_argument("--held", required=True, help="DEF of the held route")
    parser.add_argument("--nets", required=True, help="file of the touched nets, one a line")
    parser.add_argument("--kept", required=True, help="file of the touched nets that kept their wire")
    parser.add_argument("--branches", required=True, help="file of the kept nets' anchors and new pins")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the layers and vias")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        names = []
        for path in (args.nets, args.kept, args.branches):
            with open(path) as handle:
                names.append([line.strip() for line in handle if line.strip()])
        names, kept, branches = names
        kept = set(kept)
        branched = {line.split()[1] for line in branches if line.startswith(("anchor ", "keep "))}
        if kept - set(names) or branched - kept:
            raise DefError("the kept nets are not all touched, or the branched not all kept")
        patched = Def(args.patched)
        held = Def(args.held)
        lines, new_vias, dropped = splice(patched, held, names, kept, branched, Lef(args.lef))
    except (DefError, OSError, IndexError) as error:
        print(f"held_wiring: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    routed = sum(1 for name in names if held.nets[name].paths)
    print(f"held_wiring: {len(names)} touched nets spliced, {routed} with new wiring ({len(branched)} branches"
          f" to kept wires, {dropped} wires on them left out), {len(kept) - len(branched)} kept as cut back,"
          f" {len(new_vias)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
