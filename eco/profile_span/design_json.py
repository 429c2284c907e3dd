#!/usr/bin/env python3
"""Design file of a patched copy, with its paths seen from the project root."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project root")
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

    # Tell the bench where the copy's cases lie
    cases = prefix + "tests/cases"
    bench["plusargs"] = [entry + " +cases=" + cases for entry in bench["plusargs"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("design_json: wrote %s with %d sources from %s" % (args.out, len(design["files"]), prefix))


if __name__ == "__main__":
    main()
