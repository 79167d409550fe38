#!/usr/bin/env python3
# ============================================================================
# r14_design.py : design description of release 1.4
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def arguments():
    parser = argparse.ArgumentParser(description="Writes release 1.4's design description from release 1.1's.")
    parser.add_argument("--design", required=True, help="design description of release 1.1")
    parser.add_argument("--patch", required=True, help="release 1.4's patch")
    parser.add_argument("--sources", required=True, help="folder that holds the patched rtl/")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()
    design = json.loads(Path(args.design).read_text())
    sources = Path(args.sources)
    patch = Path(args.patch).read_text()

    changed = re.findall(r"^\+\+\+ b/(\S+)", patch, re.M)
    added = set(re.findall(r"^--- /dev/null\n\+\+\+ b/(\S+)", patch, re.M))
    if not changed:
        sys.exit(f"r14_design: {args.patch} changes no file")

    # Changed sources replace release 1.1's, wherever that took them from
    files = list(design["files"])
    for name in sorted(set(changed) - added):
        matches = [index for index, path in enumerate(files) if Path(path).name == Path(name).name]
        if len(matches) != 1:
            sys.exit(f"r14_design: {name} is not one source of {args.design}")
        files[matches[0]] = str(sources / name)

    # New modules go ahead of the first module that is not a package
    first = next(index for index, path in enumerate(files) if not path.endswith("_pkg.sv"))
    files[first:first] = [str(sources / name) for name in sorted(added)]

    for path in files:
        if path.startswith(str(sources)) and not Path(path).is_file():
            sys.exit(f"r14_design: {path} is missing")

    runs = len(design["bench"]["plusargs"])
    design["files"] = files
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"r14_design: {len(changed) - len(added)} changed and {len(added)} new files, {runs} bench runs kept, {args.out}")


if __name__ == "__main__":
    main()
