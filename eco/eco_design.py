#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched release
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def arguments():
    parser = argparse.ArgumentParser(description="Writes the design description of the patched sources.")
    parser.add_argument("--design", required=True, help="design description of the frozen release")
    parser.add_argument("--sources", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--patched", nargs="+", required=True, help="files that the patches change")
    parser.add_argument("--runs", help="extra bench runs, one plusargs line each")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    design = json.loads(Path(args.design).read_text())
    sources = Path(args.sources)

    # Every file that a patch changes is read from the patched copy
    def moved(name):
        return str(sources / name) if name in args.patched else name

    for name in args.patched:
        if name not in design["files"] and name not in design["bench"]["files"]:
            sys.exit(f"eco_design: {name} is not a source of {args.design}")
        if not (sources / name).is_file():
            sys.exit(f"eco_design: {sources / name} is missing")
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]

    runs = []
    if args.runs:
        if not Path(args.runs).is_file():
            sys.exit(f"eco_design: {args.runs} is missing")
        runs = [line.strip() for line in Path(args.runs).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    design["bench"]["plusargs"] += runs

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(args.patched)} patched files, {len(runs)} extra bench runs, {args.out}")


if __name__ == "__main__":
    main()
