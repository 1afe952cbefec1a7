#!/usr/bin/env python3
"""One PASS or FAIL line for the tile counts that mti_top elaborates.

The specification takes 16 tiles alone: the broadcast gives tile k micro-triangles 4k to 4k + 3 of
a leaf, so a top with fewer tiles would never test the rest. Each reader elaborated the top once
for each count into DIR/READER_COUNT.log, with its exit code in DIR/READER_COUNT.log.rc. The count
16 passes where a reader elaborated it without the message; any other count passes where the reader
refused it with the message that names that count. A missing log or exit code fails.
"""
import argparse
import os
import sys

MESSAGE = "NUM_TILES is {count}, but the macro takes 16 tiles only"


def judge(folder, reader, count, accepted):
    log = os.path.join(folder, f"{reader}_{count}.log")
    try:
        text = open(log, errors="replace").read()
        code = int(open(log + ".rc").read().strip())
    except (OSError, ValueError):
        return f"{reader} {count}: no log or exit code"
    named = MESSAGE.format(count=count) in text
    if count == accepted:
        if code != 0:
            return f"{reader} {count}: refused (exit {code}, see {log})"
        if "NUM_TILES is" in text:
            return f"{reader} {count}: message given"
        return None
    if code == 0:
        return f"{reader} {count}: elaborated"
    if not named:
        return f"{reader} {count}: refused without the message (exit {code}, see {log})"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--readers", nargs="+", required=True)
    parser.add_argument("--counts", nargs="+", type=int, required=True)
    parser.add_argument("--accepted", type=int, default=16)
    args = parser.parse_args()
    if args.accepted not in args.counts:
        sys.exit("num_tiles.py: the accepted count must be among the counts")
    misses = [miss for reader in args.readers for count in args.counts
              if (miss := judge(args.folder, reader, count, args.accepted))]
    others = sorted(count for count in args.counts if count != args.accepted)
    refused = ", ".join(str(count) for count in others)
    readers = ", ".join(args.readers)
    if misses:
        print(f"FAIL num_tiles: {'; '.join(misses)}")
        sys.exit(1)
    print(f"PASS num_tiles: NUM_TILES {refused} refused with the message and {args.accepted} elaborated, "
          f"by {readers}")


if __name__ == "__main__":
    main()
