# Best per-layer wire table against extraction
#
# Run under openroad -python. For every signal net of 100 um or more, the
# length on each routing layer is taken from the global-route guides and from
# the detailed-routed wires, and a capacitance per micron of each layer (and
# per via) is fitted to the extracted wire capacitance by least squares on the
# relative error. The share of nets within 10% under the fitted table is the
# most that any per-layer table can give on those lengths.

import argparse
import csv
import sys

import numpy
import odb

MIN_HPWL_UM = 100.0
TOLERANCE = 0.10
SINGLE_LAYER_SHARE = 0.8


class InputError(Exception):
    pass


def say(message):
    print(f"rc_fit: {message}", flush=True)


def read_caps(path):
    try:
        with open(path) as file:
            rows = {row["net"]: row for row in csv.DictReader(file, delimiter="\t")}
    except (OSError, KeyError) as error:
        raise InputError(f"{path}: {error}")
    if not rows:
        raise InputError(f"{path} has no rows")
    for name in ("hpwl_um", "wire_ff"):
        if name not in next(iter(rows.values())):
            raise InputError(f"{path}: no column {name}")
    say(f"read {path}, {len(rows)} nets")
    return rows


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise InputError(f"{path} could not be read")
    block = database.getChip().getBlock()
    layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
    return block, layers


def guide_lengths(path):
    """Length on each layer of every signal net's guides, in um, without vias."""
    block, layers = read_block(path)
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        length = dict.fromkeys(layers, 0.0)
        for guide in net.getGuides():
            box = guide.getBox()

            # A guide spans whole gcells, and its wire runs between the end gcells' centres
            length[guide.getLayer().getName()] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / dbu
        lengths[net.getName()] = (length, None)
    if not lengths:
        raise InputError(f"{path}: no signal net")
    if not any(sum(length.values()) for length, vias in lengths.values()):
        raise InputError(f"{path}: no net has guides")
    say(f"read guides of {len(lengths)} nets from {path}")
    return lengths, layers


def wire_lengths(path):
    """Length on each layer and via count of every signal net's routed wires, in um."""
    block, layers = read_block(path)
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        length = dict.fromkeys(layers, 0.0)
        vias = 0
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        wire_path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(wire_path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    vias += 1
                    continue
                layer = shape.getTechLayer()

                # A segment's rectangle reaches half a width past each end
                length[layer.getName()] += (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / dbu
        lengths[net.getName()] = (length, vias)
    if not lengths:
        raise InputError(f"{path}: no routed signal net")
    say(f"read wires of {len(lengths)} nets from {path}")
    return lengths, layers


def within(predicted, extracted):
    return float(numpy.mean(numpy.abs(predicted / extracted - 1.0) <= TOLERANCE))


def fit(label, lengths, layers, extracted, estimates):
    """Fit a table to one set of lengths and print what it gives."""
    nets = [net for net, row in extracted.items()
            if float(row["hpwl_um"]) >= MIN_HPWL_UM and float(row["wire_ff"]) > 0
            and net in lengths and net in estimates]
    if not nets:
        raise InputError(f"{label}: no net of {MIN_HPWL_UM:.0f} um or more in every record")
    used = [layer for layer in layers if any(lengths[net][0][layer] for net in nets)]
    has_vias = lengths[nets[0]][1] is not None
    columns = numpy.array([[lengths[net][0][layer] for layer in used] + [lengths[net][1] or 0] for net in nets])
    target = numpy.array([float(extracted[net]["wire_ff"]) for net in nets])
    stage = numpy.array([float(estimates[net]["wire_ff"]) for net in nets])
    say(f"{label}: {len(nets)} nets, the stage's own estimate is within {TOLERANCE:.0%} for "
        f"{within(stage, target):.1%}")

    # Fit layers alone, then layers and vias
    fits = [(used, len(used))] + ([(used + ["via"], len(used) + 1)] if has_vias else [])
    for names, width in fits:
        scaled = columns[:, :width] / target[:, None]
        table, *_ = numpy.linalg.lstsq(scaled, numpy.ones(len(nets)), rcond=None)
        share = within(columns[:, :width] @ table, target)
        values = ", ".join(f"{name} {value * 1000:.1f}" for name, value in zip(names, table))
        say(f"{label}: fitted aF/um ({'and aF a via' if width > len(used) else 'layers alone'}): {values}; "
            f"within {TOLERANCE:.0%}: {share:.1%}")

    # Show the spread of nets that run on one layer
    total = columns[:, :len(used)].sum(axis=1)
    for index, layer in enumerate(used):
        alone = numpy.array([total[row] > 0 and columns[row, index] >= SINGLE_LAYER_SHARE * total[row]
                             for row in range(len(nets))])
        if alone.sum() < 20:
            continue
        per_um = target[alone] / total[alone]
        low, middle, high = numpy.percentile(per_um, [5, 50, 95])
        say(f"{label}: {alone.sum()} nets with {SINGLE_LAYER_SHARE:.0%} of their length on {layer}: "
            f"aF/um 5% {low * 1000:.0f}, median {middle * 1000:.0f}, 95% {high * 1000:.0f}; "
            f"within {TOLERANCE:.0%} of the median: {within(per_um, middle):.1%}")


def main():
    parser = argparse.ArgumentParser(description="Fit the best per-layer wire table to extraction.")
    parser.add_argument("reports", help="a level's reports folder, with 5_1_wire_caps.tsv and 6_wire_caps.tsv")
    parser.add_argument("grt", help="the level's global-routed database")
    parser.add_argument("routed", help="the level's detailed-routed database")
    args = parser.parse_args()

    try:
        extracted = read_caps(f"{args.reports}/6_wire_caps.tsv")
        estimates = read_caps(f"{args.reports}/5_1_wire_caps.tsv")
        lengths, layers = guide_lengths(args.grt)
        fit("guides", lengths, layers, extracted, estimates)
        lengths, layers = wire_lengths(args.routed)
        fit("wires", lengths, layers, extracted, estimates)
    except InputError as error:
        print(f"rc_fit: FAIL, {error}")
        return 1
    print("rc_fit: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
