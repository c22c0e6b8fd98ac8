#!/usr/bin/env python3
"""Print each net's name and total capacitance from a SPEF file, sorted by
name, so that two extractions of one layout can be compared whatever
order their name maps take. Stops on a SPEF without a name map or net."""
import sys

def main(path):
    names = {}
    caps = []
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map' and line.startswith('*') and ' ' in line and line[1].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
                continue
            if line.startswith('*D_NET'):
                section = 'nets'
                _, net, cap = line.split()
                caps.append((names.get(net, net), cap))
    if not names or not caps:
        sys.exit(f'spef_net_caps: {path} has no name map or no net')
    for name, cap in sorted(caps):
        print(name, cap)

if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit('usage: spef_net_caps.py FILE')
    main(sys.argv[1])
