# Wire capacitance and slack against extraction

import argparse
import math
import sys
from pathlib import Path

MIN_HPWL_UM = 100.0
CAP_TOLERANCE = 0.10
CAP_SHARE = 0.90
SLACK_SHARE = 0.03
STAGES = [("3", "placement"), ("5_1", "global route")]
PIN_CLASSES = [("2 pins", 2, 2), ("3-5 pins", 3, 5), ("6+ pins", 6, 1 << 30)]


class InputError(Exception):
    pass


def say(message):
    print(f"rc: {message}", flush=True)


def read_table(path, key, columns):
    """Return {key: {column: float}} from a tab-separated record."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    if not text:
        raise InputError(f"{path} is empty")

    # Reject a record cut short, whose last number may still parse
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line has no end, so the record is cut short")
    lines = text.splitlines()
    header = lines[0].split("\t")
    for name in [key] + columns:
        if name not in header:
            raise InputError(f"{path}: no column {name} in the header")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        values = {}
        for name in columns:
            try:
                values[name] = float(row[name])
            except ValueError:
                raise InputError(f"{path}:{number}: {name} is not a number: {row[name]!r}")
            if not math.isfinite(values[name]):
                raise InputError(f"{path}:{number}: {name} is not finite: {row[name]!r}")
        if row[key] in rows:
            raise InputError(f"{path}:{number}: {row[key]} appears twice")
        rows[row[key]] = values
    say(f"read {path}, {len(rows)} rows")
    return rows


def worst_setup(path, corner):
    """Return the worst setup slack of one corner from a stage summary."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 8 and fields[1] == corner and fields[2] == "setup":
            try:
                return float(fields[3])
            except ValueError:
                raise InputError(f"{path}: setup slack is not a number: {line!r}")
    raise InputError(f"{path}: no {corner} setup line")


def percentile(ordered, fraction):
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    if ordered[high] == ordered[low] or position == low:
        return ordered[low]
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def within_share(ratios, scale=1.0):
    inside = sum(1 for ratio in ratios if abs(ratio * scale - 1.0) <= CAP_TOLERANCE)
    return inside / len(ratios)


def compare_caps(label, estimates, extracted):
    """Print the ratio estimate/extracted and return the share within tolerance."""
    pairs = []
    for net, final in extracted.items():
        if final["hpwl_um"] >= MIN_HPWL_UM and net in estimates:
            pairs.append((estimates[net]["wire_ff"], final["wire_ff"], final["pins"]))
    if not pairs:
        raise InputError(f"{label}: no net of {MIN_HPWL_UM:.0f} um or more is in both records")
    ratios = sorted(estimate / final if final > 0 else math.inf for estimate, final, pins in pairs)
    share = within_share(ratios)
    scale = 1.0 / percentile(ratios, 0.5)
    say(f"{label}: {len(pairs)} nets of {MIN_HPWL_UM:.0f} um or more in both records")
    say(f"{label}: estimate/extracted median {percentile(ratios, 0.5):.3f}, "
        f"5% {percentile(ratios, 0.05):.3f}, 95% {percentile(ratios, 0.95):.3f}, "
        f"within {CAP_TOLERANCE:.0%}: {share:.1%}")

    # Show the spread by pin count
    for name, low, high in PIN_CLASSES:
        group = sorted(estimate / final if final > 0 else math.inf
                       for estimate, final, pins in pairs if low <= pins <= high)
        if group:
            say(f"{label}: {name}: {len(group)} nets, median {percentile(group, 0.5):.3f}, "
                f"within {CAP_TOLERANCE:.0%}: {within_share(group):.1%}")

    # Suggest one scale for the whole table
    #
    # The records hold each net's total wire capacitance, without a split by
    # layer or via, so only a common factor on every layer can be derived.
    say(f"{label}: no per-layer split in the records; scaling every layer's capacitance "
        f"by {scale:.3f} (median extracted/estimate) centres the table and leaves "
        f"{within_share(ratios, scale):.1%} within {CAP_TOLERANCE:.0%}")
    return share, scale


def check_level(directory, period, verdicts):
    level = directory.absolute().parent.name or str(directory)
    say(f"{level}: reports in {directory}")

    # Read the extracted records
    try:
        extracted = read_table(directory / "6_wire_caps.tsv", "net", ["hpwl_um", "pins", "wire_ff"])
        final_setup = worst_setup(directory / "6_timing_slow.rpt", "slow")
    except InputError as error:
        for stage, name in STAGES:
            verdicts.append((False, f"{level} {name}: {error}"))
        return
    limit = SLACK_SHARE * period

    # Compare each stage with extraction
    for stage, name in STAGES:
        label = f"{level} {name}"
        try:
            estimates = read_table(directory / f"{stage}_wire_caps.tsv", "net", ["hpwl_um", "pins", "wire_ff"])
            share, scale = compare_caps(label, estimates, extracted)
            verdicts.append((share >= CAP_SHARE,
                             f"{label} wire capacitance: {share:.1%} of nets within {CAP_TOLERANCE:.0%} "
                             f"(limit {CAP_SHARE:.0%}), scale {scale:.3f}"))
        except InputError as error:
            verdicts.append((False, f"{label} wire capacitance: {error}"))
        try:
            setup = worst_setup(directory / f"{stage}_timing.rpt", "slow")
            difference = setup - final_setup
            verdicts.append((abs(difference) <= limit,
                             f"{label} worst setup: {setup:.3f} ns against {final_setup:.3f} ns extracted, "
                             f"difference {difference:+.3f} ns (limit {limit:.3f} ns)"))
        except InputError as error:
            verdicts.append((False, f"{label} worst setup: {error}"))


def main():
    parser = argparse.ArgumentParser(description="Correlate stage wire capacitance and slack to OpenRCX.")
    parser.add_argument("reports", nargs="+", type=Path, help="a level's reports folder")
    parser.add_argument("--period", type=float, default=8.680, help="core clock period in ns")
    args = parser.parse_args()

    verdicts = []
    for directory in args.reports:
        check_level(directory, args.period, verdicts)

    # Report each check
    for passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    failed = sum(1 for passed, text in verdicts if not passed)
    if failed:
        print(f"rc_correlation: FAIL, {failed} of {len(verdicts)} checks failed")
        return 1
    print(f"rc_correlation: PASS, {len(verdicts)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
