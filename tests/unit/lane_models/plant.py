#!/usr/bin/env python3
"""Copy of a model with one fault of planted.tsv: plant.py TABLE NAME OUTDIR prints the check and the copy."""
import pathlib
import sys


def main():
    table, name, outdir = sys.argv[1:4]
    for line in open(table):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"{table}: unparsed row: {line.rstrip()}")
        row, check, path, original, planted = fields
        if row != name:
            continue
        text = open(path).read()
        if text.count(original) != 1:
            sys.exit(f"{path}: '{original}' found {text.count(original)} times, once expected")
        copy = pathlib.Path(outdir) / pathlib.Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.replace(original, planted))
        print(check, path, copy)
        return
    sys.exit(f"{table}: no row {name}")


if __name__ == "__main__":
    main()
