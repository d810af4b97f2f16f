"""Chain lengths of the flat design from the levels' chain lists, as plusargs of the scan bench.

Usage: scan_lengths.py FILE:COPIES...
A top chain k runs through the top's segment k and chain k of every partition copy, so its length is the sum of
segment k over the files, each counted as often as its level is placed. A chain starts at a line that names it
(chain 0, chain[0]); its length is the number after 'length' on that line, or else the count of the flops listed
after it, on the line or on the lines below, lock-up latches aside.
"""
import re
import sys

lengths = {}
for argument in sys.argv[1:]:
    path, copies = argument.rsplit(":", 1)
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError:
        sys.exit(f"chain list missing: {path}")
    chains = {}
    current = None
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        header = re.match(r"chain\s*\[?(\d+)\]?\s*:?\s*(.*)", line, re.I)
        if header:
            current = int(header[1])
            stated = re.search(r"length\s*[:=]?\s*(\d+)", header[2], re.I)
            chains[current] = {"stated": int(stated[1]) if stated else None, "cells": []}
            names = [] if stated else header[2].split()
        elif current is not None and line:
            names = line.split()
        else:
            continue
        chains[current]["cells"] += [name for name in names if not re.search(r"lockup|latch|dllrq", name, re.I)
                                     and not re.fullmatch(r"[\d.]+|->", name)]
    if not chains:
        sys.exit(f"no chain found in {path}")
    for chain, entry in chains.items():
        length = entry["stated"] if entry["stated"] is not None else len(entry["cells"])
        lengths[chain] = lengths.get(chain, 0) + int(copies) * length
        print(f"{path}: chain {chain} has {length} flops, counted {copies} times", file=sys.stderr)

print(" ".join(f"+length{chain}={length}" for chain, length in sorted(lengths.items())))
