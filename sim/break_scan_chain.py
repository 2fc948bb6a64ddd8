#!/usr/bin/env python3
"""Netlist copy with one scan flop bypassed"""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)')

# Pin that carries the chain into each stage, by the stage's output pin
OUTPUTS = {'QN': 'SI', 'Q': 'D', 'Y': 'A'}


def read_instances(text):
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = {}
        for connection in CONNECTION.finditer(match.group(3)):
            pins[connection.group(1)] = (connection.group(2).strip(), match.start(3) + connection.start(2),
                                         match.start(3) + connection.end(2))
        instance = {'master': match.group(1), 'name': match.group(2).strip(), 'pins': pins}
        for output, chain_input in OUTPUTS.items():
            if output in pins and chain_input in pins:
                drivers[pins[output][0]] = instance
    return drivers


# Walk back from scan_out to scan_in, keeping each stage and the pin it is fed by
def trace(drivers, port):
    stages = []
    net = port
    while net in drivers:
        instance = drivers[net]
        output = next(pin for pin in OUTPUTS if pin in instance['pins'] and instance['pins'][pin][0] == net)
        chain_input = OUTPUTS[output]
        stages.append((instance, chain_input))
        net = instance['pins'][chain_input][0]
        if len(stages) > 100000:
            sys.exit('break_scan_chain: %s does not lead back to a port' % port)
    return stages, net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--scan-out', default='scan_out[2]')
    args = parser.parse_args()

    text = open(args.netlist).read()
    drivers = read_instances(text)
    stages, start = trace(drivers, args.scan_out)
    flops = [index for index, (instance, pin) in enumerate(stages) if pin == 'SI']
    if len(flops) < 3:
        sys.exit('break_scan_chain: %s has %d scan flops, too few to bypass one' % (args.scan_out, len(flops)))

    # Feed the middle flop's load from the middle flop's own SI net
    middle = flops[len(flops) // 2]
    bypassed = stages[middle][0]
    load, load_pin = stages[middle - 1]
    source = bypassed['pins']['SI'][0]
    _, begin, end = load['pins'][load_pin]
    replacement = source + ' ' if source.startswith('\\') else source
    with open(args.output, 'w') as out:
        out.write(text[:begin] + replacement + text[end:])
    print('break_scan_chain: %s traced back to %s through %d flops' % (args.scan_out, start, len(flops)))
    print('break_scan_chain: %s (%s) bypassed, %s.%s now reads %s' %
          (bypassed['name'], bypassed['master'], load['name'], load_pin, source))


if __name__ == '__main__':
    main()
