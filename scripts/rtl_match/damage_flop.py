#!/usr/bin/env python3
# Rewire one flop's D input to its neighbour's

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--flop", required=True, help="instance name of the flop to damage")
parser.add_argument("--source", required=True, help="instance name of the flop whose D net it takes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()


# find the D net of an instance, and where it stands in the text
def d_pin(name):
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit("damage: no instance %s in %s" % (name, args.netlist))
    match = re.compile(r"\.D\(([^)]*)\)").search(text, start)
    if not match or text.find(");", start) < match.start():
        sys.exit("damage: instance %s has no D pin" % name)
    return match


target = d_pin(args.flop)
source = d_pin(args.source)
if target.group(1) == source.group(1):
    sys.exit("damage: both flops read the same net")
damaged = text[:target.start(1)] + source.group(1) + text[target.end(1):]
open(args.out, "w").write(damaged)
print("damage: %s now reads %s, the D net of %s" % (args.flop, source.group(1), args.source))
