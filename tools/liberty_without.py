#!/usr/bin/env python3
"""Copy of a Liberty file without the named cells."""

import re
import sys


def main():
    source, *cells = sys.argv[1:]
    text = open(source).read()
    for cell in cells:
        start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
        if not start:
            sys.exit(f"{source}: no cell {cell}")
        depth = 0
        for index in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
        text = text[:start.start()] + text[index + 1:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
