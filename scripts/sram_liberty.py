#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_liberty.py KIT.lib COPY.lib")
    source, copy = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    # Only the addr and wmask buses lose their limit, and every other pin keeps the kit's
    removed = []

    def drop(match):
        removed.append(match["bus"])
        return match["head"] + match["body"].replace(match["limit"], "")

    pattern = re.compile(r"(?P<head>bus\s*\(\s*(?P<bus>(?:addr|wmask)\d+)\s*\)\s*\{)"
                         r"(?P<body>[^{}]*?(?P<limit>[ \t]*max_transition\s*:\s*[\d.]+\s*;[ \t]*\n))", re.S)
    text = pattern.sub(drop, text)
    if not removed:
        sys.exit(f"{source}: no max_transition on an addr or wmask bus, so the kit's view has changed")

    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    print(f"{copy.name}: pin limit removed on {', '.join(removed)}")


if __name__ == "__main__":
    main()
