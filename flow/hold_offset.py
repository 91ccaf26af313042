#!/usr/bin/env python3
"""Hold slack of the flow against sign-off's, endpoint by endpoint."""
import csv
import glob
import os
import statistics
import sys


def flow_slacks(path):
    slacks = {}
    with open(path) as table:
        for name, value in csv.reader(table, delimiter="\t"):
            slacks[name.replace("\\", "")] = float(value)
    return slacks


def signoff_slacks(folder):
    worst = {}
    where = {}
    facts = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv")))
    if not facts:
        sys.exit(f"hold offset: no sign-off timing facts under {folder}")
    for path in facts:
        scene = "/".join(path.split(os.sep)[-3:-1])
        with open(path) as table:
            for row in csv.reader(table, delimiter="\t"):
                if len(row) < 6 or row[0] != "slack" or row[1] != "min":
                    continue
                name = row[5].replace("\\", "")
                value = float(row[4]) * 1000.0
                if name not in worst or value < worst[name]:
                    worst[name] = value
                    where[name] = scene
    return worst, where


def main():
    flow_table, signoff_folder = sys.argv[1:3]
    flow = flow_slacks(flow_table)
    signoff, scene = signoff_slacks(signoff_folder)
    common = [name for name in flow if name in signoff]
    if len(common) < 0.9 * len(flow):
        sys.exit(f"hold offset: only {len(common)} of {len(flow)} flow endpoints found in sign-off's facts")

    # Offset of each endpoint: how much more slack the flow reads than sign-off
    offsets = sorted((flow[name] - signoff[name], name) for name in common)
    values = [offset for offset, _ in offsets]
    print(f"hold offset: {len(common)} endpoints of {len(flow)} within the flow's listed slack")
    print(f"  median {statistics.median(values):7.2f} ps")
    for share in (0.99, 0.999):
        print(f"  {share * 100:5.1f}%  {values[int(share * (len(values) - 1))]:7.2f} ps")
    print(f"  largest {values[-1]:6.2f} ps")

    # The endpoints that the repair holds at its margin decide it: those within 10 ps of the flow's worst
    floor = min(flow[name] for name in common)
    near = sorted(flow[name] - signoff[name] for name in common if flow[name] < floor + 10.0)
    print(f"  {len(near)} endpoints within 10 ps of the flow's worst {floor:.2f} ps: "
          f"median {statistics.median(near):.2f}, 99.9% {near[int(0.999 * (len(near) - 1))]:.2f}, largest {near[-1]:.2f} ps")
    print("  largest ten (offset, flow slack, sign-off slack, scene, endpoint):")
    for offset, name in offsets[-10:][::-1]:
        print(f"    {offset:7.2f} {flow[name]:7.2f} {signoff[name]:7.2f}  {scene[name]:9s} {name}")


main()
