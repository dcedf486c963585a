#!/usr/bin/env python3
"""Print rows of runs/runs.csv from the reports of the latest layout run."""

import datetime
import glob
import os
import re
import subprocess
import sys

STAGES = ["1_synth", "2_floorplan", "3_grid", "4_scan", "5_place", "6_cts", "7_route", "7_eco", "7_fix", "7_trim", "8_finish"]


def main():
    flow_dir = sys.argv[1]
    run = sys.argv[2] if len(sys.argv) > 2 else "next"
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    reached = [s for s in STAGES if os.path.exists(os.path.join(flow_dir, s + ".odb"))]
    stage = reached[-1] if reached else "none"

    # overflow of the latest global route, router violations of the latest detailed route
    overflow = "-"
    for log in sorted(glob.glob(os.path.join(flow_dir, "logs", "[57]_*.log"))):
        for line in open(log):
            match = re.match(r"\s*Total\s+\d+\s+\d+\s+\S+\s+(\d+)", line) or \
                re.search(r"exceed the adjusted capacity by (\d+) tracks", line)
            if match:
                overflow = match.group(1)
    drc = "-"
    drc_files = [os.path.join(flow_dir, "reports", s + "_drc.rpt") for s in ("7_fix", "7_eco", "7_route")]
    drc_files = [f for f in drc_files if os.path.exists(f)]
    if drc_files:
        drc_file = drc_files[0]
        drc = str(sum(1 for line in open(drc_file) if line.startswith("violation type")))

    today = datetime.date.today().isoformat()
    for summary in sorted(glob.glob(os.path.join(flow_dir, "reports", stage + "_*.summary.txt"))):
        figures = open(summary).read().split()
        values = dict(zip(figures[0::2], figures[1::2]))
        print(",".join([run, today, commit, values["stage"], values["mode"], values["wns_ps"], values["tns_ps"],
                        values["hold_ps"], overflow, drc, values["cell_area_um2"], values["cells"], values["slvt_pct"]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
