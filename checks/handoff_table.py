import argparse
import math
import pathlib
import sys

SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

parser = argparse.ArgumentParser(description="worst slack of the hand-off views, one row a mode and corner")
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
parser.add_argument("--signoff", type=pathlib.Path, help="sign-off's run folder, whose worst slacks are set beside")
arguments = parser.parse_args()


def figure(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def signoff_slacks(mode, corner):
    found = {}
    for line in (arguments.signoff / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            found[fields[1]] = figure(fields[2]) * 1000
    return found["max"], found["min"]


header = ["mode", "corner", "setup_ps", "hold_ps"]
if arguments.signoff:
    header += ["signoff_setup_ps", "signoff_hold_ps", "setup_diff_ps", "hold_diff_ps"]
header += ["setup_endpoint", "hold_endpoint"]
rows = []
failures = []
for mode in arguments.modes:
    for corner in arguments.corners:
        path = arguments.folder / f"{mode}_{corner}.tsv"
        try:
            fields = path.read_text().rstrip("\n").split("\t")
            if len(fields) != 6 or fields[:2] != [mode, corner]:
                raise ValueError(f"{len(fields)} fields")
            setup, hold = figure(fields[2]), figure(fields[4])
        except (OSError, ValueError) as error:
            failures.append(f"no figures for {mode} at {corner} in {path}: {error}")
            continue
        row = [mode, corner, f"{setup:.1f}", f"{hold:.1f}"]
        if arguments.signoff:
            try:
                reference_setup, reference_hold = signoff_slacks(mode, corner)
            except (OSError, KeyError, ValueError) as error:
                failures.append(f"no sign-off figures for {mode} at {corner}: {error}")
                continue
            row += [f"{reference_setup:.1f}", f"{reference_hold:.1f}",
                    f"{setup - reference_setup:+.1f}", f"{hold - reference_hold:+.1f}"]
        rows.append(row + [fields[3], fields[5]])

widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
for failure in failures:
    print(f"handoff timing: FAIL, {failure}")
sys.exit(1 if failures else 0)
