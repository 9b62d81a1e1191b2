#!/usr/bin/env python3
"""The design's static drop of each rail: the top's drop at a partition's supply pins plus the partition's own.

usage: python3 scripts/ir_design.py TOP_IR PARTITION_IR PARTITION_PREFIX SUPPLY_V FACTOR LIMIT_PCT OUT_TXT

TOP_IR and PARTITION_IR hold NET.voltage.csv as the ir check of `signoff run` writes them. In the top's files each
partition copy is one point, named by its instance (PARTITION_PREFIX followed by anything but a slash). A rail's
figure is the larger of the worst top cell and the worst copy's pin drop plus the partition's own worst drop, at
FACTOR times the power of the runs. It exits 1 when a rail is over LIMIT_PCT, when a net of either level or the
copies are missing, or when a line cannot be read.
"""
import pathlib
import sys

from ir_map import fail, read_points


def drops(folder, net, supply, factor):
    path = pathlib.Path(folder) / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    points = read_points(path)
    power = sum(volts for _, _, volts, _ in points) / len(points) > supply / 2
    return [(instance, factor * (supply - volts if power else volts)) for _, _, volts, instance in points]


def main():
    if len(sys.argv) != 8:
        print(__doc__)
        sys.exit(2)
    top, partition, prefix, out = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[7]
    supply, factor, limit = float(sys.argv[4]), float(sys.argv[5]), float(sys.argv[6])
    nets = sorted(path.name[: -len(".voltage.csv")] for path in pathlib.Path(top).glob("*.voltage.csv"))
    if not nets:
        fail(f"no voltage file in {top}")

    lines = [f"design IR drop at {factor:g} times the power of the runs, supply {supply:g} V, limit {limit:g}%"]
    verdict = "PASS"
    for net in nets:
        top_drops = drops(top, net, supply, factor)
        pins = [(name, drop) for name, drop in top_drops if name.startswith(prefix) and "/" not in name]
        if not pins:
            fail(f"{net}: no point of an instance {prefix}* in {top}")
        cells = [drop for name, drop in top_drops if not (name.startswith(prefix) and "/" not in name)]
        own = max(drop for _, drop in drops(partition, net, supply, factor))
        pin_name, pin = max(pins, key=lambda item: item[1])
        design = max(max(cells, default=0.0), pin + own)
        share = 100.0 * design / supply
        status = "PASS" if share <= limit else "FAIL"
        if status == "FAIL":
            verdict = "FAIL"
        lines.append(f"{net}: top cells {100 * max(cells, default=0.0) / supply:.2f}%, worst copy {pin_name} "
                     f"{100 * pin / supply:.2f}% at its pins + partition {100 * own / supply:.2f}% = "
                     f"{100 * (pin + own) / supply:.2f}%; design {share:.2f}%, {status}")
    lines.append(f"ir_design: {verdict}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(out).write_text(text)
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
