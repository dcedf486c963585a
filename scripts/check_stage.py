#!/usr/bin/env python3
"""Hold a flow stage's slack to the pending list.

Negative setup or hold slack of a stage in a mode fails unless signoff/pending
lists it under flow_setup_STAGE_MODE or flow_hold_STAGE_MODE. The row's figure
is the first signed number followed by ps in its text (-56.8 ps), and the
slack fails when it is worse than that figure by more than 2 ps or is not a
number. A listed row without such a figure fails, and so does a listed row
whose slack is met, because such a row must be removed. A routed stage also
fails on an unrouted net, an open supply pin or a placement fault, and on
router violations unless flow_drc_STAGE is listed.
"""

import argparse
import os
import re
import sys

MODES = ("func", "shift", "mbist")
FIELDS = ("wns_ps", "tns_ps", "hold_ps")
ROUTING_FIELDS = ("unrouted_nets", "supply_open_pins", "placement_faults")
TOLERANCE_PS = 2.0
FIGURE = re.compile(r"(?<![\w.])([-+][0-9]+(?:\.[0-9]+)?) ?ps\b")


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def listed_figure(text):
    match = FIGURE.search(text)
    return float(match.group(1)) if match else None


def read_summary(path, routed):
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for field in FIELDS + (ROUTING_FIELDS if routed else ()):
        match = re.search(r"\b%s (-?[0-9.]+|nan|inf|-inf)\b" % field, text)
        if not match:
            raise ValueError(f"{path}: no {field}")
        figures[field] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="flow build folder")
    parser.add_argument("--stage", required=True, help="stage name, such as 5_place")
    parser.add_argument("--pending", required=True, help="pending list")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    routed = int(args.stage.split("_")[0]) >= 7
    errors = []
    for mode in MODES:
        path = os.path.join(args.flow, "reports", f"{args.stage}_{mode}.summary.txt")
        if not os.path.exists(path):
            errors.append(f"{mode}: no report {path}")
            continue
        try:
            figures = read_summary(path, routed)
        except ValueError as error:
            errors.append(str(error))
            continue
        print(f"check_stage: {args.stage} {mode} wns {figures['wns_ps']} ps, tns {figures['tns_ps']} ps, hold {figures['hold_ps']} ps")
        for kind, value in (("setup", figures["wns_ps"]), ("hold", figures["hold_ps"])):
            key = f"flow_{kind}_{args.stage}_{mode}"
            if value != value or value < 0:
                if key not in pending:
                    errors.append(f"{mode}: {kind} slack {value} ps is negative and {key} is not pending")
                    continue
                figure = listed_figure(pending[key])
                if figure is None:
                    errors.append(f"{mode}: the row {key} gives no signed figure in ps")
                    continue
                print(f"check_stage: {args.stage} {mode} {kind} {value} ps, listed {figure} ps")
                if value != value:
                    errors.append(f"{mode}: {kind} slack is not a number and cannot be held to the listed {figure} ps")

                # compare in thousandths of a ps to keep float rounding off the limit
                elif round(figure - value, 3) > TOLERANCE_PS:
                    errors.append(f"{mode}: {kind} slack {value} ps is worse than the listed {figure} ps "
                                  f"by more than {TOLERANCE_PS} ps")
            elif key in pending:
                errors.append(f"{mode}: {kind} slack {value} ps is met, so the row {key} must be removed")
        for field in ROUTING_FIELDS if routed else ():
            if figures[field] != 0:
                errors.append(f"{mode}: {field} is {figures[field]:.0f}")

    # count the router's violations of a routed stage
    if routed:
        key = f"flow_drc_{args.stage}"
        path = os.path.join(args.flow, "reports", f"{args.stage}_drc.rpt")
        if not os.path.exists(path):
            errors.append(f"no router report {path}")
        else:
            with open(path) as handle:
                violations = sum(1 for line in handle if line.startswith("violation type"))
            print(f"check_stage: {args.stage} router violations {violations}")
            if violations and key not in pending:
                errors.append(f"{violations} router violations and {key} is not pending")
            elif not violations and key in pending:
                errors.append(f"no router violations, so the row {key} must be removed")

    for error in errors:
        print(f"check_stage: FAIL {error}")
    if errors:
        return 1
    print(f"check_stage: PASS {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
