#!/usr/bin/env python3
# Top synthesis file list

import json
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    design_path, top, black_box = sys.argv[1:4]
    with open(design_path) as handle:
        files = json.load(handle)["files"]

    # Map every module and package to its file
    texts = {}
    owner = {}
    for path in files:
        with open(path) as handle:
            texts[path] = strip_comments(handle.read())
        for name in re.findall(r"^\s*(?:module|package)\s+(?:automatic\s+)?(\w+)", texts[path], flags=re.M):
            owner[name] = path
    if top not in owner:
        sys.exit(f"top_files: no module {top} in {design_path}")

    # Follow references from the top, stopping at the hardened lane
    needed = set()
    pending = [owner[top]]
    while pending:
        path = pending.pop()
        if path in needed:
            continue
        needed.add(path)
        for word in set(re.findall(r"\b\w+\b", texts[path])):
            if word in owner and word != black_box and owner[word] not in needed:
                pending.append(owner[word])

    # Keep the order of the design's list
    for path in files:
        if path in needed:
            print(path)
    left_out = [path for path in files if path not in needed]
    print(f"top_files: {len([p for p in files if p in needed])} files kept, {len(left_out)} left to {black_box}",
          file=sys.stderr)


main()
