#!/usr/bin/env python3
"""Held wires for the routing of the routed-database ECO (eco_route.tcl, ECO_ROUTE_HELD = 1).

    eco_hold_def.py TECH_LEF IN_DEF OUT_DEF

Every routed net without a non-default rule becomes a special net whose wires are fixed shapes of
the same size. Nets with a rule (the clock nets) stay regular and routed, since a special net's shapes
keep only the default spacing, and the scratch router may move them. OUT_DEF.nets names the nets that
stay regular, whose wires are copied back.
"""
import re
import sys


def fail(message):
    sys.exit(f"eco_hold_def: {message}")


def lef_layers(path):
    """Routing layers' default widths (um) and the tech vias' metal layers."""
    widths = {}
    vias = {}
    block = None
    name = None
    kind = None
    with open(path) as f:
        for raw in f:
            words = raw.split()
            if not words:
                continue
            if block is None:
                if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    block, name, kind = words[0], words[0], None
                elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name, kind = words[0], words[1], None
                    if block == "VIA":
                        vias[name] = []
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == name:
                block = None
            elif block == "LAYER" and words[0] == "TYPE":
                kind = words[1]
            elif block == "LAYER" and words[0] == "WIDTH" and kind == "ROUTING" and name not in widths:
                widths[name] = float(words[1])
            elif block == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1])
    return widths, vias


def entries(lines, start, end):
    """Entries ('- name ... ;') between a section's header and its END line."""
    out = []
    current = []
    for i in range(start + 1, end):
        text = lines[i]
        if not current and not text.strip():
            continue
        current.append(text)
        if text.rstrip().endswith(";"):
            out.append(current)
            current = []
    if current:
        fail(f"unterminated entry near line {end}")
    return out


def section(lines, name):
    start = end = None
    for i, text in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", text):
            start = i
        elif start is not None and text.startswith(f"END {name}"):
            end = i
            break
    return start, end


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_hold_def.py TECH_LEF IN_DEF OUT_DEF")
    tech_lef, in_def, out_def = sys.argv[1:]
    widths_um, via_layers = lef_layers(tech_lef)
    with open(in_def) as f:
        lines = f.read().split("\n")

    units = None
    for text in lines[:50]:
        m = re.match(r"^UNITS DISTANCE MICRONS (\d+)", text)
        if m:
            units = int(m.group(1))
    if units is None:
        fail("no UNITS line")
    widths = {name: round(w * units) for name, w in widths_um.items()}

    # vias of the DEF's own VIAS section: their metal layers
    start, end = section(lines, "VIAS")
    if start is not None:
        for entry in entries(lines, start, end):
            words = " ".join(entry).split()
            name = words[1]
            metals = []
            if "LAYERS" in words:
                i = words.index("LAYERS")
                metals = [words[i + 1], words[i + 3]]
            else:
                for i, w in enumerate(words):
                    if w == "RECT" and words[i + 1] in widths and words[i + 1] not in metals:
                        metals.append(words[i + 1])
            via_layers[name] = metals

    def other_metal(via, layer):
        metals = [m for m in via_layers.get(via, []) if m in widths]
        if len(metals) != 2 or layer not in metals:
            fail(f"via {via} on {layer}: its metal layers are unknown")
        return metals[1] if metals[0] == layer else metals[0]

    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    if nets_start is None or special_start is None:
        fail("no NETS or SPECIALNETS section")

    # Nets on the cells of the nets left to route, and on their neighbours in the row and the rows
    # beside it, stay regular too, so that the router may move their pin vias. Held as fixed shapes, the
    # V1 landings of the lane's r14 ECO met 1,280 M1 spacing markers beside the new and moved cells in
    # the first pass and stayed.
    places = {}
    start, end = section(lines, "COMPONENTS")
    if start is not None:
        for entry in entries(lines, start, end):
            words = " ".join(entry).split()
            for i, w in enumerate(words):
                if w in ("PLACED", "FIXED") and words[i + 1] == "(":
                    places[words[1]] = (int(words[i + 2]), int(words[i + 3]))
    net_entries = entries(lines, nets_start, nets_end)
    connections = {}
    unrouted = set()
    for entry in net_entries:
        words = " ".join(entry).replace(";", " ; ").split()
        name = words[1]
        connections[name] = [words[i + 1] for i, w in enumerate(words)
                             if w == "(" and words[i + 1] != "PIN" and i + 3 < len(words) and words[i + 3] == ")"]
        if "ROUTED" not in words and "FIXED" not in words and "COVER" not in words:
            unrouted.add(name)
    changed = {inst for name in unrouted for inst in connections[name]}
    halo_x = round(2.0 * units)
    halo_y = round(0.3 * units)
    buckets = {}
    for inst, (x, y) in places.items():
        buckets.setdefault((x // halo_x, y // halo_y), []).append(inst)
    near = set(changed)
    for inst in changed:
        if inst not in places:
            continue
        x, y = places[inst]
        for bx in range(x // halo_x - 1, x // halo_x + 2):
            for by in range(y // halo_y - 1, y // halo_y + 2):
                for other in buckets.get((bx, by), []):
                    ox, oy = places[other]
                    if abs(ox - x) <= halo_x and abs(oy - y) <= halo_y:
                        near.add(other)

    keep = []
    held = []
    to_route = []
    released = 0
    for entry in net_entries:
        words = " ".join(entry).replace(";", " ; ").split()
        name = words[1]
        # Wider spacing of a non-default rule would be lost on special shapes, so new wires could
        # come too close to a clock net.
        if name in unrouted or "NONDEFAULTRULE" in words or any(inst in near for inst in connections[name]):
            if name not in unrouted and "NONDEFAULTRULE" not in words:
                released += 1
            keep.append(entry)
            to_route.append(name)
            continue
        # connections and properties ahead of the wiring
        i = 2
        header = ["-", name]
        use = "SIGNAL"
        while i < len(words):
            w = words[i]
            if w == "(":
                j = words.index(")", i)
                header.extend(words[i:j + 1])
                i = j + 1
            elif w == "+" and words[i + 1] in ("ROUTED", "FIXED", "COVER"):
                break
            elif w == "+" and words[i + 1] == "USE":
                use = words[i + 2]
                i += 3
            elif w == "+" and words[i + 1] in ("SOURCE", "WEIGHT", "PATTERN", "ORIGINAL"):
                i += 3
            else:
                fail(f"net {name}: unread token {w!r} ahead of the wiring")
        rects = []
        vias = []
        while i < len(words) and words[i] != ";":
            w = words[i]
            if w == "+" and words[i + 1] in ("ROUTED", "FIXED", "COVER"):
                i += 2
            elif w == "NEW":
                i += 1
            elif w == "+":
                fail(f"net {name}: unread property {words[i + 1]!r} after the wiring")
            else:
                fail(f"net {name}: unread wiring token {w!r}")
            layer = words[i]
            if layer not in widths:
                fail(f"net {name}: unknown layer {layer}")
            i += 1
            if words[i] == "TAPER":
                i += 1
            elif words[i] == "TAPERRULE":
                fail(f"net {name}: TAPERRULE is not read")
            if words[i] == "STYLE":
                fail(f"net {name}: STYLE is not read")

            last = None
            while i < len(words) and words[i] not in (";", "NEW", "+"):
                w = words[i]
                if w == "(":
                    j = words.index(")", i)
                    values = words[i + 1:j]
                    if len(values) not in (2, 3):
                        fail(f"net {name}: point {values}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    half = widths[layer] // 2
                    ext = int(values[2]) if len(values) == 3 else half
                    if last is not None:
                        (x0, y0, e0) = last
                        if x0 != x and y0 != y:
                            fail(f"net {name}: diagonal segment")
                        xl, xh = sorted((x0, x))
                        yl, yh = sorted((y0, y))
                        if y0 == y:
                            e_low = e0 if x0 <= x else ext
                            e_high = ext if x0 <= x else e0
                            rects.append((layer, xl - e_low, y - half, xh + e_high, y + half))
                        else:
                            e_low = e0 if y0 <= y else ext
                            e_high = ext if y0 <= y else e0
                            rects.append((layer, x - half, yl - e_low, x + half, yh + e_high))
                    last = (x, y, ext)
                    i = j + 1
                elif w == "RECT":
                    if words[i + 1] != "(" or words[i + 6] != ")" or last is None:
                        fail(f"net {name}: RECT")
                    d = [int(v) for v in words[i + 2:i + 6]]
                    rects.append((layer, last[0] + d[0], last[1] + d[1], last[0] + d[2], last[1] + d[3]))
                    i += 7
                elif w == "VIRTUAL":
                    fail(f"net {name}: VIRTUAL is not read")
                elif w == "MASK":
                    fail(f"net {name}: MASK is not read")
                else:
                    # a via at the last point; the path goes on from the via's other metal
                    if last is None:
                        fail(f"net {name}: via {w} without a point")
                    vias.append((layer, last[0], last[1], w))
                    layer = other_metal(w, layer)
                    last = (last[0], last[1], widths[layer] // 2)
                    i += 1
        held.append((header, use, rects, vias))

    out = []
    out.extend(lines[:special_start])
    special = entries(lines, special_start, special_end)
    out.append(f"SPECIALNETS {len(special) + len(held)} ;")
    for entry in special:
        out.extend(entry)
    for header, use, rects, vias in held:
        out.append("    " + " ".join(header) + f" + USE {use}")
        first = True
        for layer, x, y, via in vias:
            out.append(f"      {'+ ROUTED' if first else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
            first = False
        for layer, x0, y0, x1, y1 in rects:
            out.append(f"      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
        out[-1] += " ;"
    out.extend(lines[special_end:nets_start])
    out.append(f"NETS {len(keep)} ;")
    for entry in keep:
        out.extend(entry)
    out.extend(lines[nets_end:])
    with open(out_def, "w") as f:
        f.write("\n".join(out))
    with open(out_def + ".nets", "w") as f:
        f.write("\n".join(to_route) + "\n")
    print(f"eco_hold_def: {len(held)} nets held as fixed shapes, {len(to_route)} left regular, "
          f"{released} of them beside {len(changed)} cells of the {len(unrouted)} nets left to route")


if __name__ == "__main__":
    main()
