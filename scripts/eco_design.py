#!/usr/bin/env python3
# ============================================================================
# eco_design.py: design description of the ECO's source copy
# ============================================================================

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Point a design description at a copy of its sources")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("design", help="design description of the project")
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        return f"{args.prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    bench["plusargs"] = [f"{run} +cases={args.prefix}/tests/cases" for run in bench["plusargs"]]
    design["model"] = moved(design["model"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
