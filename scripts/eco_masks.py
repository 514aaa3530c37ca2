#!/usr/bin/env python3
# Masks changed by an ECO

import re
import sys
from collections import Counter, defaultdict

if len(sys.argv) != 3:
    sys.exit("usage: eco_masks.py BASE.def PATCHED.def")


def read_def(path):
    print(f"eco_masks: reading {path}", flush=True)
    components = {}
    shapes = defaultdict(Counter)
    special = []
    section = None
    net = None
    layer = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END "):
                section = None
                continue
            for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                if stripped.startswith(name + " "):
                    section = name
                    break
            else:
                if section is None:
                    continue
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                text = statement.strip()
                statement = ""
                if section == "COMPONENTS":
                    fields = text.split()
                    components[fields[1]] = " ".join(fields[2:])
                elif section in ("SPECIALNETS", "PINS"):
                    special.append(text)
                else:
                    add_net(text, shapes)
    return components, shapes, special


# Split a net's routing into one entry per wire segment or via, keyed by layer
def add_net(text, shapes):
    fields = text.split()
    net = fields[1]
    for part in re.split(r"\+ ROUTED|\+ FIXED|NEW ", text)[1:]:
        part = part.split(";")[0].split(" + ")[0]
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(([^)]*)\)", part)
        rest = re.sub(r"\([^)]*\)", "", part).split()[1:]
        keywords = {"RECT", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "MASK", "SHAPE"}
        via = next((token for token in rest if token not in keywords and not token.startswith("+") and not token.isdigit()), None)
        if len(points) >= 2 or "RECT" in rest:
            shapes[net][(layer, tuple(points))] += 1
        if via:
            shapes[net][(via.split("_")[0], via, points[-1] if points else "")] += 1


base_components, base_shapes, base_special = read_def(sys.argv[1])
patched_components, patched_shapes, patched_special = read_def(sys.argv[2])

# Base layers: components and their places
changed_cells = [name for name in base_components if patched_components.get(name) != base_components[name]]
added_cells = [name for name in patched_components if name not in base_components]
print(f"eco_masks: {len(base_components)} components, {len(changed_cells)} changed or removed, {len(added_cells)} added")
print(f"eco_masks: pins and special nets {'unchanged' if base_special == patched_special else 'CHANGED'}")

# Interconnect: shapes added and removed by layer
added = Counter()
removed = Counter()
nets_changed = []
for net in sorted(set(base_shapes) | set(patched_shapes)):
    before = base_shapes.get(net, Counter())
    after = patched_shapes.get(net, Counter())
    if before == after:
        continue
    nets_changed.append(net)
    for key, count in (after - before).items():
        added[key[0]] += count
    for key, count in (before - after).items():
        removed[key[0]] += count
print(f"eco_masks: {len(nets_changed)} nets with changed wiring")
for layer in sorted(set(added) | set(removed)):
    print(f"eco_masks: {layer:24s} {added[layer]:6d} added {removed[layer]:6d} removed")
if len(nets_changed) <= 40:
    print("eco_masks: nets " + " ".join(nets_changed))
failed = bool(changed_cells or added_cells or base_special != patched_special)
print("eco_masks: base layers " + ("CHANGED" if failed else "unchanged"))
sys.exit(1 if failed else 0)
