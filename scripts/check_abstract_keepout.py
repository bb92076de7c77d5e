#!/usr/bin/env python3
"""Finds OBS and PIN shapes on M1 to M4 over the keep-out in the hand-off abstract."""
import re
import sys

LOW_LAYERS = {"M1", "M2", "M3", "M4"}


class LefError(Exception):
    pass


def coordinates(values, line_number):
    try:
        return [float(value) for value in values]
    except ValueError:
        raise LefError(f"line {line_number}: coordinates expected, read {' '.join(values)}")


def shape(keyword, body, line_number):
    """A RECT or POLYGON statement as (kind, coordinates), with any MASK number dropped."""
    if body[:1] == ["MASK"]:
        body = body[2:]
    values = coordinates(body, line_number)
    if keyword == "RECT" and len(values) != 4:
        raise LefError(f"line {line_number}: RECT with {len(values)} coordinates")
    if keyword == "POLYGON" and (len(values) < 8 or len(values) % 2):
        raise LefError(f"line {line_number}: POLYGON with {len(values)} coordinates")
    return keyword, values


def read_abstract(path):
    """Reads the one macro of an abstract, line by line, and fails on any line that it does not know.

    Returns the macro's name, its size, the database units and its geometry as (section, layer, kind,
    coordinates) tuples.
    """
    with open(path) as lef:
        lines = lef.read().splitlines()
    context = ["library"]
    macro = None
    pin = None
    layer = None
    size = None
    units = None
    shapes = []
    ended = False
    for line_number, line in enumerate(lines, 1):
        tokens = line.split("#", 1)[0].split()
        if not tokens:
            continue
        if ended:
            raise LefError(f"line {line_number}: text after END LIBRARY")
        keyword = tokens[0]
        body = tokens[1:-1] if len(tokens) > 1 and tokens[-1] == ";" else None
        where = context[-1]
        unknown = LefError(f"line {line_number}: '{line.strip()}' is not read in {where}")

        if where == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and body is not None and len(body) == 1:
                continue
            if tokens == ["UNITS"]:
                context.append("units")
            elif keyword == "MACRO" and len(tokens) == 2 and macro is None:
                macro = tokens[1]
                context.append("macro")
            elif tokens == ["END", "LIBRARY"]:
                ended = True
            else:
                raise unknown

        elif where == "units":
            if keyword == "DATABASE" and body is not None and len(body) == 2 and body[0] == "MICRONS":
                units = int(body[1])
            elif tokens == ["END", "UNITS"]:
                context.pop()
            else:
                raise unknown

        elif where == "macro":
            if keyword == "FOREIGN" and body is not None and len(body) in (1, 3):
                continue
            if keyword == "CLASS" and body is not None:
                continue
            if keyword == "ORIGIN" and body is not None and len(body) == 2:
                if coordinates(body, line_number) != [0.0, 0.0]:
                    raise LefError(f"line {line_number}: an origin other than 0 0 is not read")
            elif keyword == "SIZE" and body is not None and len(body) == 3 and body[1] == "BY":
                size = coordinates([body[0], body[2]], line_number)
            elif keyword == "PIN" and len(tokens) == 2:
                pin = tokens[1]
                context.append("pin")
            elif tokens == ["OBS"]:
                layer = None
                context.append("obs")
            elif tokens == ["END", macro]:
                context.pop()
            else:
                raise unknown

        elif where == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE") and body is not None and len(body) == 1:
                continue
            if keyword.startswith("ANTENNA") and body is not None:
                continue
            if tokens == ["PORT"]:
                layer = None
                context.append("port")
            elif tokens == ["END", pin]:
                context.pop()
            else:
                raise unknown

        elif where in ("port", "obs"):
            if keyword == "LAYER" and body is not None and len(body) == 1:
                layer = body[0]
            elif keyword in ("RECT", "POLYGON") and body is not None:
                if layer is None:
                    raise LefError(f"line {line_number}: {keyword} before any LAYER")
                section = "OBS" if where == "obs" else f"PIN {pin}"
                shapes.append((section, layer, *shape(keyword, body, line_number)))
            elif where == "port" and keyword == "CLASS" and body is not None:
                continue
            elif tokens == ["END"]:
                context.pop()
            else:
                # A via names no layer in the abstract, so it cannot be judged here
                raise unknown

    if not ended:
        raise LefError(f"no END LIBRARY, {' '.join(context)} left open")
    if macro is None or size is None or units is None:
        raise LefError("no MACRO, SIZE or DATABASE MICRONS")
    return macro, size, units, shapes


def overlaps(values, kind, box, margin):
    """Whether a shape reaches more than margin into the box."""
    if kind == "RECT":
        x1, y1, x2, y2 = values
        return (min(max(x1, x2), box[2]) - max(min(x1, x2), box[0]) > margin
                and min(max(y1, y2), box[3]) - max(min(y1, y2), box[1]) > margin)

    # Polygon: an edge inside the shrunk box, or the box's centre inside the polygon
    inner = (box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin)
    points = list(zip(values[0::2], values[1::2]))
    edges = list(zip(points, points[1:] + points[:1]))
    for (x1, y1), (x2, y2) in edges:
        if min(x1, x2) < inner[2] and max(x1, x2) > inner[0] and min(y1, y2) < inner[3] and max(y1, y2) > inner[1]:
            return True
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    inside = False
    for (x1, y1), (x2, y2) in edges:
        if (y1 > centre_y) != (y2 > centre_y) and centre_x < x1 + (centre_y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


def main():
    if len(sys.argv) != 2:
        print("usage: check_abstract_keepout.py ABSTRACT.lef")
        return 2
    try:
        macro, size, units, shapes = read_abstract(sys.argv[1])
    except (OSError, ValueError, LefError) as error:
        print(f"FAIL  abstract_keepout       could not read {sys.argv[1]}: {error}")
        return 1

    # Keep-out: 10 x 10 um centred 40% across and 55% up the outline
    centre_x = 0.40 * size[0]
    centre_y = 0.55 * size[1]
    box = (centre_x - 5.0, centre_y - 5.0, centre_x + 5.0, centre_y + 5.0)

    # The floorplan rounds the keep-out's edges to the database grid, so a shape must reach more than half a
    # grid step into it.
    margin = 0.5 / units + 1e-9

    low_shapes = 0
    offenders = []
    for section, layer, kind, values in shapes:
        if layer not in LOW_LAYERS:
            continue
        low_shapes += 1
        if overlaps(values, kind, box, margin):
            offenders.append(f"{section} {layer} {kind} {' '.join(f'{value:g}' for value in values)}")

    detail = (f"{macro} {size[0]:g} x {size[1]:g} um, keep-out ({box[0]:.3f} {box[1]:.3f}) to "
              f"({box[2]:.3f} {box[3]:.3f}), {len(offenders)} of {low_shapes} M1 to M4 shapes over it")
    if low_shapes == 0:
        print(f"FAIL  abstract_keepout       {detail}: no M1 to M4 shape was read")
        return 1
    if offenders:
        print(f"FAIL  abstract_keepout       {detail}")
        for offender in offenders[:8]:
            print(f"      {offender}")
        return 1
    print(f"PASS  abstract_keepout       {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
