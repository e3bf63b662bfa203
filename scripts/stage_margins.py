# Slack drift from each stage to the extracted layout

import argparse
import math
import re
import sys
from pathlib import Path

STAGES = [
    ("3", "placement", "PLACE_SETUP_MARGIN", "PLACE_HOLD_MARGIN"),
    ("4", "clock tree", "CTS_SETUP_MARGIN", "CTS_HOLD_MARGIN"),
    ("5_1", "global route", "GRT_SETUP_MARGIN", "GRT_HOLD_MARGIN"),
]
CHECKS = [("setup", "setup_ns", "6_endpoints_slow.tsv"), ("hold", "hold_ns", "6_endpoints_fast.tsv")]
SHOWN_FAILURES = 5
NEAR_ZERO = 0.3
LEVEL_PREFIXES = {"REGEN": "ic_regen", "TOP": "ic_top"}


class InputError(Exception):
    pass


def say(message):
    print(f"margins: {message}", flush=True)


def read_settings(path):
    """Return {level: {margin: ns}} from the flow's exports, a level's own lines first."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    common = {}
    own = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^(?:\$\((\w+)\)/%:\s*)?export\s+(\w+)\s*[:?]?=\s*(\S+)\s*$", line)
        if found:
            prefix, key, value = found.groups()
            if prefix is None:
                common[key] = value
            else:
                own.setdefault(LEVEL_PREFIXES.get(prefix, prefix), {})[key] = value
    margins = {}
    for level in LEVEL_PREFIXES.values():
        settings = dict(common, **own.get(level, {}))
        margins[level] = {}
        for stage, name, setup, hold in STAGES:
            for key in (setup, hold):
                if key is None:
                    continue
                if key not in settings:
                    raise InputError(f"{path}: {key} is not set for {level}")
                try:
                    margins[level][key] = float(settings[key])
                except ValueError:
                    raise InputError(f"{path}: {key} is not a number for {level}: {settings[key]!r}")
        say(f"margins of {level} in {path}: " + ", ".join(f"{key} {value:.3f}" for key, value in margins[level].items()))
    return margins


def read_slacks(path, columns):
    """Return {endpoint: {column: slack}}, INF standing for an unconstrained endpoint."""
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
    for name in ["endpoint"] + columns:
        if name not in header:
            raise InputError(f"{path}: no column {name} in the header")
    slacks = {}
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
            if math.isnan(values[name]):
                raise InputError(f"{path}:{number}: {name} is not a number: {row[name]!r}")
        if row["endpoint"] in slacks:
            raise InputError(f"{path}:{number}: {row['endpoint']} appears twice")
        slacks[row["endpoint"]] = values
    if not slacks:
        raise InputError(f"{path} holds no endpoint")
    say(f"read {path}, {len(slacks)} endpoints")
    return slacks


def percentile(ordered, fraction):
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    if ordered[high] == ordered[low] or position == low:
        return ordered[low]
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def round_up(value):
    """Round a margin up to 10 ps, never below zero."""
    return max(0.0, math.ceil(round(value * 100, 6)) / 100)


def compare(label, margin, stage_slacks, final_slacks, column):
    """Print the drift of one slack and return (row, failures)."""
    common = [name for name in stage_slacks if name in final_slacks]
    if not common:
        raise InputError(f"{label}: no endpoint is in both records")
    drifts = []
    failures = []
    failing_stage = []
    for name in common:
        stage = stage_slacks[name][column]
        final = final_slacks[name]
        if math.isfinite(stage) and math.isfinite(final):
            drifts.append(final - stage)
        if final < 0:
            failing_stage.append(stage)
            if stage >= margin:
                failures.append((name, stage, final))
    if not drifts:
        raise InputError(f"{label}: no endpoint is constrained in both records")
    drifts.sort()
    say(f"{label}: {len(common)} endpoints in both records, {len(drifts)} constrained, "
        f"{len(stage_slacks) - len(common)} at the stage only, {len(final_slacks) - len(common)} at the end only")
    say(f"{label}: drift final - stage minimum {drifts[0]:+.3f} ns, 0.1% {percentile(drifts, 0.001):+.3f} ns, "
        f"1% {percentile(drifts, 0.01):+.3f} ns, median {percentile(drifts, 0.5):+.3f} ns")

    # Derive the margins
    #
    # The margin needed on this run is the least multiple of 10 ps above the
    # stage slack of every endpoint that fails at the end.
    worst = round_up(-drifts[0])
    tail = round_up(-percentile(drifts, 0.001))

    # Derive a margin from the drift as the flow sets it
    #
    # The loss of all but 1% of endpoints, or the worst loss of an endpoint
    # within NEAR_ZERO of zero at the stage where that is larger. The far tail
    # lies at endpoints with slack to spare, which a margin does not govern.
    near = [final_slacks[name] - stage_slacks[name][column] for name in common
            if math.isfinite(stage_slacks[name][column]) and math.isfinite(final_slacks[name])
            and stage_slacks[name][column] < NEAR_ZERO]
    derived = max(round_up(-percentile(drifts, 0.01)), round_up(-min(near)) if near else 0.0)
    needed = 0.0
    if failing_stage:
        highest = max(failing_stage)
        needed = round_up(math.floor(round(highest * 100, 6)) / 100 + 0.01) if math.isfinite(highest) else math.inf
    say(f"{label}: margin {margin:.2f} ns in use, drift supports {tail:.2f} ns (0.1%) "
        f"or {worst:.2f} ns (minimum), failing at the end {len(failing_stage)}, "
        f"which need {needed:.2f} ns")
    return (margin, tail, worst, derived, needed), failures


def check_level(directory, margins, verdicts, table):
    level = directory.absolute().parent.name or str(directory)
    say(f"{level}: reports in {directory}")
    if level not in margins:
        verdicts.append((False, f"{level}: no margins for this level in the settings"))
        return
    margins = margins[level]

    # Read the extracted slacks
    finals = {}
    for check, column, file in CHECKS:
        try:
            finals[check] = {name: values[column]
                             for name, values in read_slacks(directory / file, [column]).items()}
        except InputError as error:
            verdicts.append((False, f"{level} final {check}: {error}"))
    if len(finals) != len(CHECKS):
        return

    # Compare each stage with the end
    for stage, name, setup_key, hold_key in STAGES:
        try:
            stage_slacks = read_slacks(directory / f"{stage}_endpoints.tsv", ["setup_ns", "hold_ns"])
        except InputError as error:
            verdicts.append((False, f"{level} {name}: {error}"))
            continue
        for (check, column, file), key in zip(CHECKS, (setup_key, hold_key)):
            label = f"{level} {name} {check}"
            margin = margins[key] if key else 0.0
            try:
                row, failures = compare(label, margin, stage_slacks, finals[check], column)
            except InputError as error:
                verdicts.append((False, f"{label}: {error}"))
                continue
            table.append((level, name, check) + row)

            # Check that the stage reached its margin
            worst = min((values[column] for values in stage_slacks.values() if math.isfinite(values[column])),
                        default=math.inf)
            verdicts.append((worst >= margin - 0.0005,
                             f"{label}: worst slack at the stage {worst:+.3f} ns against the {margin:.2f} ns margin"))
            failures.sort(key=lambda failure: -failure[1])
            for endpoint, stage_slack, final_slack in failures[:SHOWN_FAILURES]:
                say(f"{label}: {endpoint} met {margin:.2f} ns with {stage_slack:.3f} ns "
                    f"and ends at {final_slack:.3f} ns")
            verdicts.append((not failures,
                             f"{label}: {len(failures)} of the endpoints that met the {margin:.2f} ns "
                             f"margin fail at the end"))


def print_table(table):
    headings = ["Level", "Stage", "Slack", "In use (ns)", "Drift 0.1% (ns)", "Drift minimum (ns)", "From drift (ns)",
                "Needed (ns)"]
    rows = [[level, stage, check] + [f"{value:.2f}" for value in values]
            for level, stage, check, *values in table]
    widths = [max(len(text) for text in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Measure each stage's slack drift against the extracted layout.")
    parser.add_argument("reports", nargs="+", type=Path, help="a level's reports folder")
    parser.add_argument("--settings", type=Path, default=Path(__file__).resolve().parent.parent / "flow" / "pnr.mk",
                        help="make file that exports the stage margins")
    parser.add_argument("--margins", action="store_true", help="print the derived margins as a table")
    args = parser.parse_args()

    verdicts = []
    table = []
    try:
        margins = read_settings(args.settings)
    except InputError as error:
        print(f"FAIL settings: {error}")
        print("stage_margins: FAIL")
        return 1
    for directory in args.reports:
        check_level(directory, margins, verdicts, table)
    if args.margins and table:
        print_table(table)

    # Report each check
    for passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} {text}")
    failed = sum(1 for passed, text in verdicts if not passed)
    if failed:
        print(f"stage_margins: FAIL, {failed} of {len(verdicts)} checks failed")
        return 1
    print(f"stage_margins: PASS, {len(verdicts)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
