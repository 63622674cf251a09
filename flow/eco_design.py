import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--add-run", action="append", default=[], metavar="PLUSARGS")
    parser.add_argument("--extend-run", action="append", default=[], nargs=2, metavar=("PLUSARGS", "MORE"))
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # The model and the specification stay those of the repository.
    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.exists(copied):
            raise SystemExit(f"{copied} is missing from the patched copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [
        path if path.startswith("model/") else moved(path) for path in design["bench"]["files"]
    ]
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    runs = design["bench"]["plusargs"]
    for plusargs, more in args.extend_run:
        if plusargs not in runs:
            raise SystemExit(f"no bench run {plusargs} to extend")
        runs[runs.index(plusargs)] = f"{plusargs} {more}"
    runs.extend(args.add_run)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
