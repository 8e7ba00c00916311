#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a file with one piece of text replaced.")
    parser.add_argument("source", help="file to copy")
    parser.add_argument("copy", help="file to write")
    parser.add_argument("old", help="text that must appear exactly once in the source")
    parser.add_argument("new", help="text that takes its place")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    found = text.count(args.old)
    if found != 1:
        sys.exit(f"{args.source}: '{args.old}' found {found} times, expected once")
    with open(args.copy, "w") as stream:
        stream.write(text.replace(args.old, args.new))
    print(f"{args.copy}: '{args.old}' -> '{args.new}'")


if __name__ == "__main__":
    main()
