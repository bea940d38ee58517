#!/usr/bin/env python3
"""Distance from the control endpoints with little setup slack to the spares.

Reads the control endpoints that scripts/control_slack.tcl writes with
ENDPOINTS_OUT (slack at SS and the centre of each endpoint's cell), the
placement stage's spare report (which cell belongs to which cluster and of
which kind) and the final DEF (where each spare stands now). For every
control module it counts the endpoints under a slack threshold, and how many
of them have a spare of a control cluster within the near distance and a
spare of any cluster within the far distance. The distance is from the
endpoint's cell, a stand-in for the cone that a fix would change, to the
nearest spare cell's origin. It fails on any line it does not understand.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import CheckError, Layout, read_spare_report  # noqa: E402

ENDPOINT_COLUMNS = ["slack_ps", "group", "kind", "endpoint", "x_um", "y_um"]


def read_endpoints(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split("\t") != ENDPOINT_COLUMNS:
        raise CheckError(f"{path}: header is not {' '.join(ENDPOINT_COLUMNS)}")
    endpoints = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(ENDPOINT_COLUMNS):
            raise CheckError(f"{path} line {number} not understood: {line[:100]}")
        try:
            slack, x, y = float(fields[0]), float(fields[4]), float(fields[5])
        except ValueError:
            raise CheckError(f"{path} line {number} not understood: {line[:100]}")
        endpoints.append({"slack": slack, "group": fields[1], "kind": fields[2], "name": fields[3], "x": x, "y": y})
    if not endpoints:
        raise CheckError(f"{path} lists no endpoint")
    return endpoints


def nearest(point, places):
    return min(math.hypot(point[0] - x, point[1] - y) for x, y in places)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--endpoints", required=True, help="control_slack.tcl's ENDPOINTS_OUT")
    parser.add_argument("--spare-report", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the spares' places")
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--threshold", type=float, default=100.0, help="slack in ps under which an endpoint counts")
    parser.add_argument("--near", type=float, default=10.0, help="um to a control cluster's spare")
    parser.add_argument("--far", type=float, default=20.0, help="um to any spare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        endpoints = read_endpoints(args.endpoints)
        report = read_spare_report(args.spare_report, args.spare_prefix)
        layout = Layout(args.def_file)
    except (CheckError, OSError) as error:
        print(f"spare_reach: FAIL: {error}")
        return 1
    dbu = layout.dbu
    control_places, all_places = [], []
    missing = []
    for name, entry in report.items():
        component = layout.components.get(name)
        if component is None or component["x"] is None:
            missing.append(name)
            continue
        place = (component["x"] / dbu, component["y"] / dbu)
        all_places.append(place)
        if entry["kind"].startswith("control:"):
            control_places.append(place)
    if missing:
        print(f"spare_reach: FAIL: {len(missing)} spares of the report are not placed in the DEF, "
              f"first {missing[0]}")
        return 1
    if not control_places:
        print("spare_reach: FAIL: the report has no control cluster")
        return 1

    groups = sorted({endpoint["group"] for endpoint in endpoints})
    lines = [
        f"control endpoints under {args.threshold:g} ps at SS ({os.path.basename(args.endpoints)}), "
        f"against {len(all_places)} spares of {os.path.basename(args.def_file)}, "
        f"{len(control_places)} of them in control clusters",
        "distance from the endpoint's cell centre to the nearest spare cell's origin, um",
        f"{'module':<14} {'endpoints':>9} {'under':>6} {'near<=' + format(args.near, 'g'):>9} "
        f"{'any<=' + format(args.far, 'g'):>8} {'worst_near':>10} {'worst_any':>9}",
    ]
    total = [0, 0, 0, 0]
    far_ones = []
    for group in groups:
        members = [endpoint for endpoint in endpoints if endpoint["group"] == group]
        under = [endpoint for endpoint in members if endpoint["slack"] < args.threshold]
        near = far = 0
        worst_near = worst_any = 0.0
        for endpoint in under:
            point = (endpoint["x"], endpoint["y"])
            to_control = nearest(point, control_places)
            to_any = nearest(point, all_places)
            near += to_control <= args.near
            far += to_any <= args.far
            worst_near = max(worst_near, to_control)
            worst_any = max(worst_any, to_any)
            if to_any > args.far:
                far_ones.append((endpoint["name"], to_any))
        total = [total[0] + len(members), total[1] + len(under), total[2] + near, total[3] + far]
        lines.append(f"{group:<14} {len(members):>9} {len(under):>6} {near:>9} {far:>8} "
                     f"{worst_near:>10.1f} {worst_any:>9.1f}")
    lines.append(f"{'all':<14} {total[0]:>9} {total[1]:>6} {total[2]:>9} {total[3]:>8}")
    for name, distance in far_ones[:20]:
        lines.append(f"beyond {args.far:g} um of every spare: {name} ({distance:.1f} um)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"spare_reach: {total[2]} of {total[1]} control endpoints under {args.threshold:g} ps have a control "
          f"spare within {args.near:g} um, {total[3]} a spare within {args.far:g} um; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
