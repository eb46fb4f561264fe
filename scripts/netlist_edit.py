#!/usr/bin/env python3
"""Copy a flat gate-level netlist with a few instances changed, for fault runs of the netlist checks."""

import argparse
import re
import sys


def escaped(name):
    """The instance name as the netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def find_instance(text, name):
    pattern = re.compile(r"(^[ \t]*)([A-Za-z_][A-Za-z0-9_$]*)(\s+(?:#\(.*?\)\s*)?)" + re.escape(escaped(name))
                         + r"(\s*\()(.*?)(\)\s*;)", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"netlist_edit: instance {name} found {len(matches)} times")
    return matches[0]


def pin_pattern(pin):
    return re.compile(r"\.(" + re.escape(pin) + r")\s*\(([^()]*)\)")


def float_pin(text, name, pin):
    match = find_instance(text, name)
    body = match.group(5)
    new_body, count = pin_pattern(pin).subn(r".\1()", body)
    if count != 1:
        sys.exit(f"netlist_edit: pin {pin} of {name} found {count} times")
    old = pin_pattern(pin).search(body).group(2).strip()
    return text[:match.start(5)] + new_body + text[match.end(5):], f"{name}.{pin} left floating (was {old})"


def connect_pin(text, name, pin, net):
    match = find_instance(text, name)
    body = match.group(5)
    found = pin_pattern(pin).search(body)
    if found is None:
        sys.exit(f"netlist_edit: pin {pin} of {name} not found")
    new_body = body[:found.start(2)] + net + body[found.end(2):]
    return text[:match.start(5)] + new_body + text[match.end(5):], \
        f"{name}.{pin} moved from {found.group(2).strip()} to {net}"


def pin_net(text, name, pin):
    found = pin_pattern(pin).search(find_instance(text, name).group(5))
    if found is None:
        sys.exit(f"netlist_edit: pin {pin} of {name} not found")
    return found.group(2).strip()


def swap_module(text, name, module):
    match = find_instance(text, name)
    return text[:match.start(2)] + module + " " + text[match.end(2):], \
        f"{name} is now {module} (was {match.group(2)})"


def flip_tie(text, name, pin, bit):
    """Turns the tie cell that drives one bit of a bus pin into the opposite tie."""
    nets = [net.strip() for net in pin_net(text, name, pin).strip("{}").split(",")]
    net = nets[len(nets) - 1 - bit]
    drivers = list(re.finditer(r"^[ \t]*(sg13g2_tie(hi|lo))(\s+\S+\s*)\(\s*\.L_(HI|LO)\s*\(\s*"
                               + re.escape(net) + r"\s*\)\s*\)\s*;", text, re.M))
    if len(drivers) != 1:
        sys.exit(f"netlist_edit: {name}.{pin}[{bit}] on {net} has {len(drivers)} tie drivers")
    driver = drivers[0]
    level = "lo" if driver.group(2) == "hi" else "hi"
    line = f"{driver.group(0)[:driver.start(1) - driver.start(0)]}sg13g2_tie{level}{driver.group(3)}" \
        f"(.L_{level.upper()}({net}));"
    return text[:driver.start(0)] + line + text[driver.end(0):], \
        f"{name}.{pin}[{bit}] on {net} now tied {level} (was {driver.group(1)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--float", action="append", default=[], metavar="INSTANCE/PIN",
                        help="leave a pin unconnected")
    parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE/PIN=NET",
                        help="move a pin to another net")
    parser.add_argument("--same-net", action="append", default=[], metavar="INSTANCE/PIN=INSTANCE/PIN",
                        help="move a pin to the net of another pin")
    parser.add_argument("--module", action="append", default=[], metavar="INSTANCE=MODULE",
                        help="instantiate another module, parameters included, under the same name")
    parser.add_argument("--flip-tie", action="append", default=[], metavar="INSTANCE/PIN[BIT]",
                        help="turn the tie cell of one bus bit into the opposite tie")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    changes = []
    for item in args.float:
        name, pin = item.rsplit("/", 1)
        text, change = float_pin(text, name, pin)
        changes.append(change)
    for item in args.connect:
        target, net = item.split("=", 1)
        name, pin = target.rsplit("/", 1)
        text, change = connect_pin(text, name, pin, net)
        changes.append(change)
    for item in args.same_net:
        target, other = item.split("=", 1)
        name, pin = target.rsplit("/", 1)
        other_name, other_pin = other.rsplit("/", 1)
        text, change = connect_pin(text, name, pin, pin_net(text, other_name, other_pin))
        changes.append(change)
    for item in args.module:
        name, module = item.split("=", 1)
        text, change = swap_module(text, name, module)
        changes.append(change)
    for item in args.flip_tie:
        target, bit = item.rstrip("]").split("[")
        name, pin = target.rsplit("/", 1)
        text, change = flip_tie(text, name, pin, int(bit))
        changes.append(change)
    if not changes:
        sys.exit("netlist_edit: no change asked for")

    with open(args.output, "w") as target:
        target.write(text)
    for change in changes:
        print(f"netlist_edit: {change}")


if __name__ == "__main__":
    main()
