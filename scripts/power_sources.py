#!/usr/bin/env python3
import sys
import tomllib


def points(path):
    with open(path, "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    return {net: sorted(map(tuple, feeds)) for net, feeds in sources.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py CONFIG.toml GRID_SOURCES.toml")
    stated, built = points(sys.argv[1]), points(sys.argv[2])
    if not built:
        sys.exit(f"{sys.argv[2]}: no power sources")
    if stated != built:
        for net in sorted(stated.keys() | built.keys()):
            missing = set(built.get(net, [])) - set(stated.get(net, []))
            extra = set(stated.get(net, [])) - set(built.get(net, []))
            print(f"{net}: {len(missing)} feed points of the grid are not listed, {len(extra)} listed points are not on it")
        print(f"FAIL: copy the sources of {sys.argv[2]} into {sys.argv[1]}")
        return 1
    print("power sources: " + ", ".join(f"{net} {len(feeds)} points" for net, feeds in sorted(built.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
