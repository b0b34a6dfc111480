#!/usr/bin/env python3
"""Prints MODE=SDC for each [[mode]] of a sign-off configuration and the files it includes."""
import sys
import tomllib


def modes(path, seen=()):
    if path in seen:
        raise SystemExit(f"{path} includes itself")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    includes = config.get("include", [])
    found = []
    for included in [includes] if isinstance(includes, str) else includes:
        found += modes(included, (*seen, path))
    return found + config.get("mode", [])


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: mode_constraints.py CONFIG")
    pairs = []
    names = set()
    for mode in modes(sys.argv[1]):
        name, files = mode["name"], mode.get("sdc", [])
        # A view is written from one file, so a mode made of several has no single SDC to hand off
        if len(files) != 1:
            raise SystemExit(f"{sys.argv[1]}: mode {name} has {len(files)} SDC files, not one")
        if name in names:
            raise SystemExit(f"{sys.argv[1]}: mode {name} is given twice")
        names.add(name)
        pairs.append(f"{name}={files[0]}")
    print(" ".join(pairs))


main()
