import csv


class Unreadable(Exception):
    pass


def read_boxes(rows):
    """Source boxes {layer: [(x0, y0, x1, y1, label)]} from (label, layer, x0, y0, x1, y1) rows in um."""
    boxes = {}
    for label, layer, *corners in rows:
        try:
            x0, y0, x1, y1 = (float(value) for value in corners)
        except ValueError:
            raise Unreadable(f"source box of {label} on {layer}: {corners}")
        boxes.setdefault(layer, []).append((x0, y0, x1, y1, label))
    return boxes


def source_currents(em_file, boxes, slack=1e-4):
    """Current in A into the grid from each labelled source, summed over the
    solver's resistors that join a node inside a source box to one outside it.

    The solver writes every resistor's current as a magnitude. A source node
    has the extreme voltage of its net, so every such resistor carries current
    away from it, and the magnitudes add up to what the source gives.
    """
    buckets = {}
    for layer, group in boxes.items():
        for box in group:
            for x in range(int(box[0] - slack), int(box[2] + slack) + 1):
                for y in range(int(box[1] - slack), int(box[3] + slack) + 1):
                    buckets.setdefault((layer, x, y), []).append(box)

    found = {}

    def source_of(layer, x, y):
        key = (layer, x, y)
        if key not in found:
            label = None
            for box in buckets.get((layer, int(x), int(y)), ()):
                if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                    label = box[4]
                    break
            found[key] = label
        return found[key]

    currents = {}
    resistors = 0
    with open(em_file) as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if len(header) < 7 or header[-1] != "Current":
            raise Unreadable(f"{em_file}: unexpected header {header}")
        for row in reader:
            try:
                first = (row[0].strip(), float(row[1]), float(row[2]))
                second = (row[3].strip(), float(row[4]), float(row[5]))
                current = float(row[6])
            except (IndexError, ValueError):
                raise Unreadable(f"{em_file}: line {reader.line_num}: {row}")
            resistors += 1
            ends = (source_of(*first), source_of(*second))
            if (ends[0] is None) == (ends[1] is None):
                continue
            label = ends[0] if ends[0] is not None else ends[1]
            currents[label] = currents.get(label, 0.0) + abs(current)
    if not resistors:
        raise Unreadable(f"{em_file}: no resistors")
    return currents
