#!/usr/bin/env python3
# Block scan inputs as in the RTL

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--pin", default="scan_in")
parser.add_argument("netlist")
parser.add_argument("copy")
args = parser.parse_args()


def fail(message):
    sys.exit("scan inputs: " + message)


instance = re.compile(r"^\s*%s\s+(\\\S+|\w+)\s*\((.*?)\);" % re.escape(args.block), re.S | re.M)
connection = re.compile(r"\.%s\(\s*(\{[^}]*\}|[^()]*?)\s*\)" % re.escape(args.pin))
declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
bit_select = re.compile(r"^(\\\S+ ?|\w+)\s*(?:\[(\d+)(?::(\d+))?\])?$")


# Width of a connection, from the netlist's declarations
def width(expression, sizes):
    expression = expression.strip()
    if expression.startswith("{"):
        return sum(width(part, sizes) for part in expression[1:-1].split(","))
    match = bit_select.match(expression)
    if not match:
        fail("can't read the connection %r" % expression)
    name, high, low = match.groups()
    if high is None:
        return sizes.get(name.strip(), 1)
    return abs(int(high) - int(low if low is not None else high)) + 1


# Read the RTL's connections
with open(args.reference) as handle:
    reference = handle.read()
wanted = {}
for match in instance.finditer(reference):
    found = connection.search(match.group(2))
    if found:
        wanted[match.group(1)] = found.group(1)
if not wanted:
    fail("no %s with a %s pin in %s" % (args.block, args.pin, args.reference))

# Find the top's input ports in the netlist
with open(args.netlist) as handle:
    text = handle.read()
sizes = {}
inputs = set()
for kind, high, low, name in declaration.findall(text):
    sizes[name] = abs(int(high) - int(low)) + 1 if high else 1
    if kind == "input":
        inputs.add(name)

# Put each instance's pin on the RTL's net
done = set()


def rewire(match):
    name = match.group(1)
    if name not in wanted:
        fail("%s is not in the reference" % name)
    rtl = wanted[name]
    port = bit_select.match(rtl)
    if not port or port.group(1).strip() not in inputs:
        fail("%s.%s takes %s in the RTL, which is not an input port of the netlist" % (name, args.pin, rtl))
    found = connection.search(match.group(2))
    if not found:
        fail("%s has no %s connection in the netlist" % (name, args.pin))
    if width(found.group(1), sizes) != width(rtl, sizes):
        fail("%s.%s is %d bits in the netlist and %d in the RTL"
             % (name, args.pin, width(found.group(1), sizes), width(rtl, sizes)))
    done.add(name)
    print("scan inputs: %s.%s on %s" % (name, args.pin, rtl))
    body = match.group(0)
    start = match.start(2) - match.start(0) + found.start(1)
    end = match.start(2) - match.start(0) + found.end(1)
    return body[:start] + rtl + body[end:]


text = instance.sub(rewire, text)

# Check that every instance was found
missing = sorted(set(wanted) - done)
if missing:
    fail("not in the netlist: " + ", ".join(missing))
with open(args.copy, "w") as handle:
    handle.write(text)
print("scan inputs: %d instances of %s rewired into %s" % (len(done), args.block, args.copy))
