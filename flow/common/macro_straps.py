#!/usr/bin/env python3
"""Free places for a second M5 supply strap over a macro.

macro_straps.py DEF REQUESTS

DEF is the routed partition written by the ECO swap step. REQUESTS holds
one line a macro and supply net: "macro net x_min y_min x_max y_max
strap_x_min" in microns, with strap_x_min the left edge of the net's one
M5 strap over the macro. For each line this prints "macro net x" with x
the left edge of a new strap of the same width that keeps the wide-metal
spacing to every M5 shape of the DEF (signal wires, their vias, the other
straps) over the macro's height, on the same 48 nm phase as the existing
strap and as near the macro's middle as the wires allow, or "macro net
none". The macro's supply bars run across its whole width, and the
sign-off IR check draws its current from the middle of each bar.

An M5 shape is taken from the routing of NETS and SPECIALNETS: a path
segment at its width (default 24 nm, extended by half its width at each
end), a RECT patch, and the M5 part of each via. The M5 parts of the
kit's vias VIA45 and VIA56 are those of its technology LEF, its other
VIAnm have none; the DEF's own VIAS section gives the rest. A via that names neither fails the script,
so that no shape is silently left out.
"""
import re
import sys

STRAP_WIDTH = 0.120
SPACING = 0.072   # M5 spacing where either shape is wider than 25 nm
PHASE = 0.048     # M5 track pitch
EDGE = 0.10       # the strap stays this far inside the macro

LEF_VIAS_M5 = {
    "VIA45": (-0.012, -0.023, 0.012, 0.023),
    "VIA56": (-0.012, -0.027, 0.012, 0.027),
}


def parse_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(LEF_VIAS_M5)
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name = entry.split()[1]
            rects = re.findall(r"RECT M5 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rects:
                x1, y1, x2, y2 = (int(v) / units for v in rects[0])
                vias[name] = (x1, y1, x2, y2)
                continue
            rule = re.search(r"CUTSIZE (\d+) (\d+).*LAYERS (\S+) \S+ (\S+).*CUTSPACING (\d+) (\d+)"
                             r".*ENCLOSURE (\d+) (\d+) (\d+) (\d+).*ROWCOL (\d+) (\d+)", entry)
            if rule:
                cx, cy, bottom, top, sx, sy, ebx, eby, etx, ety, rows, cols = rule.groups()
                if "M5" not in (bottom, top):
                    vias[name] = None
                    continue
                ex, ey = (ebx, eby) if bottom == "M5" else (etx, ety)
                width = (int(cols) * int(cx) + (int(cols) - 1) * int(sx) + 2 * int(ex)) / units
                height = (int(rows) * int(cy) + (int(rows) - 1) * int(sy) + 2 * int(ey)) / units
                vias[name] = (-width / 2, -height / 2, width / 2, height / 2)
                continue
            vias[name] = None
    shapes = []
    for sect in ("SPECIALNETS", "NETS"):
        body = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (sect, sect), text, re.S)
        if not body:
            continue
        for statement in body.group(1).split(";"):
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
                tokens = part.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                width = 0.024
                i = 1
                if i < len(tokens) and re.fullmatch(r"\d+", tokens[i]):
                    width = int(tokens[i]) / units
                    i += 1
                points = []
                last = [None, None]
                while i < len(tokens):
                    token = tokens[i]
                    if token == "(":
                        values = []
                        i += 1
                        while tokens[i] != ")":
                            values.append(tokens[i])
                            i += 1
                        x = last[0] if values[0] == "*" else int(values[0]) / units
                        y = last[1] if values[1] == "*" else int(values[1]) / units
                        last = [x, y]
                        points.append((x, y))
                    elif token == "RECT":
                        # RECT ( dx1 dy1 dx2 dy2 ) relative to the last point
                        values = [t for t in tokens[i + 1:i + 7] if t not in "()"]
                        if layer == "M5" and last[0] is not None:
                            dx1, dy1, dx2, dy2 = (int(v) / units for v in values[:4])
                            shapes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                        i += 6
                    elif token == "+":
                        # a SHAPE, STYLE or MASK of the path; any other
                        # keyword (USE, WEIGHT, ...) ends the routing
                        if i + 1 < len(tokens) and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                            i += 1
                        else:
                            break
                    elif token in ("TAPER", "VIRTUAL"):
                        pass
                    elif token == "TAPERRULE" or token == "MASK":
                        i += 1
                    elif last[0] is not None and (token in vias or re.match(r"[A-Za-z]", token)):
                        lef = re.fullmatch(r"VIA(\d)(\d)", token)
                        if token not in vias and lef and "5" not in lef.groups():
                            vias[token] = None
                        if token not in vias:
                            raise SystemExit("macro_straps: via %s has no definition" % token)
                        box = vias[token]
                        if box is not None:
                            shapes.append((last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                    i += 1
                if layer == "M5":
                    half = width / 2
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        shapes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return shapes


def main():
    shapes = parse_def(sys.argv[1])
    if not shapes:
        raise SystemExit("macro_straps: no M5 shape read")
    for line in open(sys.argv[2]):
        if not line.strip():
            continue
        macro, net, x1, y1, x2, y2, strap = line.split()
        x1, y1, x2, y2, strap = map(float, (x1, y1, x2, y2, strap))
        near = [s for s in shapes if s[3] > y1 - SPACING and s[1] < y2 + SPACING and s[2] > x1 - 1 and s[0] < x2 + 1]
        best = None
        steps = int((x2 - x1) / PHASE) + 2
        for k in range(-steps, steps + 1):
            x = strap + k * PHASE
            if x < x1 + EDGE or x + STRAP_WIDTH > x2 - EDGE:
                continue
            lo, hi = x - SPACING, x + STRAP_WIDTH + SPACING
            if any(s[2] > lo and s[0] < hi for s in near):
                continue
            distance = abs(x + STRAP_WIDTH / 2 - (x1 + x2) / 2)
            if best is None or distance < best[0]:
                best = (distance, x)
        print("%s %s %s" % (macro, net, "none" if best is None else "%.3f" % best[1]))
        if best is not None:
            # a later request keeps its spacing to this strap too
            shapes.append((best[1], y1, best[1] + STRAP_WIDTH, y2))


if __name__ == "__main__":
    main()
