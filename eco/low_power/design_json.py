#!/usr/bin/env python3
"""Design file of the release 1.2 copy, with its paths seen from the project root."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file inside the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project root")
    parser.add_argument("--runs-from", help="design file whose bench runs this one takes, from the project root")
    parser.add_argument("--cases", help="case folder of the bench runs (default: the copy's tests/cases)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/") + "/"

    # Point every source, bench file and data folder into the copy
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench.get(key, [])]
    design["model"] = prefix + design["model"]

    # Take the bench runs of another design file, else point these at the copy's cases
    if args.runs_from:
        with open(args.runs_from) as handle:
            bench["plusargs"] = json.load(handle)["bench"]["plusargs"]
    else:
        cases = args.cases or prefix + "tests/cases"
        bench["plusargs"] = [entry + " +cases=" + cases for entry in bench["plusargs"]]
    if not bench["plusargs"]:
        raise SystemExit("design_json: no bench runs")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("design_json: wrote %s with %d sources and %d bench runs from %s"
          % (args.out, len(design["files"]), len(bench["plusargs"]), prefix))


if __name__ == "__main__":
    main()
