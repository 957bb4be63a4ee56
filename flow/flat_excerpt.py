"""Excerpt of the flat timing reports."""

import argparse
import glob
import os
import sys


def worst_path(report):
    """Lines of the path with the least slack in a report_checks file, up to its slack."""
    paths = []
    lines = []
    with open(report) as text:
        for line in text:
            if line.startswith("Startpoint") or lines:
                lines.append(line.rstrip())
            if lines and "slack (" in line:
                paths.append((float(line.split()[0]), lines))
                lines = []
    if not paths:
        return []
    return min(paths, key=lambda path: path[0])[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    summaries = sorted(glob.glob(os.path.join(args.reports, "flat_*.summary")))
    if len(summaries) != 4:
        sys.exit(f"flat: expected 4 summaries in {args.reports}, found {len(summaries)}")

    out = ["# Flat timing of the routed levels, written by flow/flat_excerpt.py (make flat)", ""]
    for summary in summaries:
        name = os.path.basename(summary)[: -len(".summary")]
        with open(summary) as text:
            out.extend(line.rstrip() for line in text)
        for kind in ("setup", "hold"):
            report = os.path.join(args.reports, f"{name}.{kind}.rpt")
            path = worst_path(report)
            if not path:
                sys.exit(f"flat: no path in {report}")
            out.append(f"worst {kind} path of {name}:")
            out.extend(path)
        out.append("")
    with open(args.out, "w") as text:
        text.write("\n".join(out))
    print(f"flat: wrote {args.out}")


if __name__ == "__main__":
    main()
