#!/usr/bin/env python3
"""Net at the glitch-free mux output in a netlist"""

import argparse
import re
import sys

GATE = re.compile(r'u_clock_reset[./]u_mux[./]u_gate$')
INSTANCE = re.compile(r'(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S)
OUTPUT_PIN = re.compile(r'\.Y\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)')


def reference(name):
    name = name.strip()
    if name.startswith('\\'):
        return name + ' '
    return name


def find(text):
    # Keep the RTL name when the netlist keeps the hierarchy
    if re.search(r'\bmodule\s+dpd_clock_mux\b', text):
        return 'u_clock_reset.u_mux.mux_clock'

    for match in INSTANCE.finditer(text):
        instance = match.group(2).lstrip('\\')
        if GATE.search(instance):
            pin = OUTPUT_PIN.search(match.group(3))
            if pin:
                return reference(pin.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = find(text)
    if name is None:
        sys.exit('find_mux_net: no instance u_clock_reset/u_mux/u_gate with a Y pin in %s' % args.netlist)
    sys.stdout.write(name + '\n')


if __name__ == '__main__':
    main()
