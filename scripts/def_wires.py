"""Metal shapes of a DEF's routed wires, for the abstract's lane cut and the pin-reach check."""
import re


class ParseError(Exception):
    pass


def read_tech(path):
    """Routing layers with their width and spacing table, and the metal shapes of each LEF via."""
    text = open(path).read()
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        body = match.group(2)
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not width:
            raise ParseError(f"routing layer {match.group(1)} has no WIDTH in {path}")
        runs, rows = [0.0], []
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
        if table:
            runs = [float(value) for value in table.group(1).split()]
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
                values = [float(value) for value in row.split()]
                rows.append(values[1:])
        for spacing in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M):
            rows.append([float(spacing)] * len(runs))
        if not rows:
            raise ParseError(f"routing layer {match.group(1)} has no spacing in {path}")
        layers[match.group(1)] = {"width": float(width.group(1)), "runs": runs, "spacings": rows}
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^\s*END\s+\1", text, re.S | re.M | re.I):
        shapes = []
        layer = None
        for line in match.group(2).split("\n"):
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect_match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match and layer in layers:
                shapes.append((layer, tuple(float(value) for value in rect_match.groups())))
        vias[match.group(1)] = shapes
    if not layers or not vias:
        raise ParseError(f"no routing layers or vias in {path}")
    return layers, vias


def spacing(layer, run):
    """Largest spacing of the layer's table for a parallel run up to run microns."""
    column = max(index for index, threshold in enumerate(layer["runs"]) if threshold <= run + 1e-9)
    return max(row[column] for row in layer["spacings"])


def def_scale(text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ParseError("no UNITS in the DEF")
    return float(match.group(1))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ParseError(f"no {name} section in the DEF")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def def_vias(text, scale, layers, vias):
    """The DEF's own vias, added to the LEF ones, as metal shapes around the via's point."""
    found = dict(vias)
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not match:
        return found
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = re.match(r"-\s+(\S+)", statement).group(1)
        shapes = []
        for layer, *values in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         statement):
            if layer in layers:
                shapes.append((layer, tuple(int(value) / scale for value in values)))
        if "VIARULE" in statement:
            def numbers(key, count):
                found_key = re.search(rf"\+\s+{key}((?:\s+-?\d+){{{count}}})", statement)
                if not found_key:
                    return None
                return [int(value) / scale for value in found_key.group(1).split()]
            cut = numbers("CUTSIZE", 2)
            gap = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", statement)
            names = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if None in (cut, gap, enclosure, rowcol, names) or "PATTERN" in statement:
                raise ParseError(f"via {name}: a form that is not read: {statement[:160]}")
            origin = numbers("ORIGIN", 2) or [0.0, 0.0]
            offset = numbers("OFFSET", 4) or [0.0, 0.0, 0.0, 0.0]
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            half_width = (columns * cut[0] + (columns - 1) * gap[0]) / 2
            half_height = (rows * cut[1] + (rows - 1) * gap[1]) / 2
            for index, layer in ((0, names.group(1)), (2, names.group(3))):
                x = origin[0] + offset[index]
                y = origin[1] + offset[index + 1]
                shapes.append((layer, (x - half_width - enclosure[index], y - half_height - enclosure[index + 1],
                                       x + half_width + enclosure[index], y + half_height + enclosure[index + 1])))
        if not shapes:
            raise ParseError(f"via {name} has no metal that is read")
        found[name] = shapes
    return found


def wires(statements, scale, layers, vias, special):
    """Yields (net, layer, rect, via) for every metal shape of the routed statements.

    via is a key shared by the shapes of one placed via, and None for wires and patches.
    """
    for statement in statements:
        net = re.match(r"-\s+(\S+)", statement).group(1)
        routed = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", statement, maxsplit=1)
        if len(routed) < 2:
            continue
        for number, piece in enumerate(re.split(r"\bNEW\s+", routed[1])):
            yield from piece_shapes(net, number, piece, scale, layers, vias, special)


def piece_shapes(net, number, piece, scale, layers, vias, special):
    tokens = re.findall(r"\(|\)|[^\s()]+", piece)
    if not tokens or tokens[0] not in layers:
        raise ParseError(f"net {net}: wire on no routing layer: {piece[:80]}")
    layer = tokens[0]
    half = layers[layer]["width"] / 2
    index = 1
    if special:
        if index >= len(tokens) or not tokens[index].isdigit():
            raise ParseError(f"special net {net}: no width in {piece[:80]}")
        half = int(tokens[index]) / scale / 2
        index += 1
    points = []
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if index + 1 >= len(tokens) or tokens[index + 1] not in ("SHAPE", "MASK", "STYLE", "USE", "NET",
                                                                     "PROPERTY", "SOURCE"):
                raise ParseError(f"net {net}: unparsed option in {piece[:80]}")
            if tokens[index + 1] in ("USE", "NET", "PROPERTY", "SOURCE"):
                return
            index += 3
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise ParseError(f"net {net}: unparsed point {' '.join(values)}")
            previous = points[-1] if points else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0]) / scale
            y = previous[1] if values[1] == "*" else int(values[1]) / scale
            if x is None or y is None:
                raise ParseError(f"net {net}: a point repeats a coordinate before any is given")
            extension = half if len(values) == 2 else int(values[2]) / scale
            if points:
                x0, y0 = points[-1]
                if x0 != x and y0 != y:
                    raise ParseError(f"net {net}: a diagonal wire")
                if y0 == y:
                    rect = (min(x0, x) - extension, y - half, max(x0, x) + extension, y + half)
                else:
                    rect = (x - half, min(y0, y) - extension, x + half, max(y0, y) + extension)
                yield net, layer, rect, None
            points.append((x, y))
            index = end + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or not points:
                raise ParseError(f"net {net}: unparsed patch {piece[:80]}")
            values = [int(value) / scale for value in tokens[index + 2:index + 6]]
            x, y = points[-1]
            yield net, layer, (x + values[0], y + values[1], x + values[2], y + values[3]), None
            index += 7
        elif token in vias:
            if not points:
                raise ParseError(f"net {net}: via {token} before any point")
            x, y = points[-1]
            for via_layer, (x1, y1, x2, y2) in vias[token]:
                yield net, via_layer, (x + x1, y + y1, x + x2, y + y2), (net, number, index)
            index += 1
        elif token == "TAPER":
            index += 1
        elif token == "TAPERRULE":
            index += 2
        else:
            raise ParseError(f"net {net}: unparsed token {token} in {piece[:80]}")
