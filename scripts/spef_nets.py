#!/usr/bin/env python3
"""Wire capacitance, coupling and resistance of the nets of a SPEF whose names match the given patterns.

    python3 scripts/spef_nets.py FILE.spef 'clk_(arm|h0|h1|h2|trunk)_[0-9]+' ...

Per net: the total of the D_NET line (wire only: the SPEF holds no pin capacitance), the sum of its grounded
capacitances, the sum of its coupling capacitances and the four largest coupling partners, and the sum of its
resistors. Units as the SPEF's header gives them (pF and ohm for OpenROAD's extractor; shown here in fF).
"""
import collections
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: spef_nets.py FILE.spef PATTERN...")
    path, patterns = sys.argv[1], [re.compile(p) for p in sys.argv[2:]]
    names, nets = {}, {}
    current, section = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT') and line.split()[1:] != ['1', 'PF']:
                sys.exit(f"unexpected capacitance unit: {line.strip()}")
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                match = re.match(r'\*(\d+) (\S+)', line)
                if match:
                    names['*' + match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                current = name if any(p.fullmatch(name) for p in patterns) else None
                if current:
                    nets[current] = dict(total=float(total), ground=0.0, coupling=collections.Counter(), r=0.0)
                continue
            if current is None:
                continue
            if line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*END'):
                current = None
            else:
                fields = line.split()
                if section == 'cap' and len(fields) == 3:
                    nets[current]['ground'] += float(fields[2])
                elif section == 'cap' and len(fields) == 4:
                    ends = [names.get(f.split(':')[0], f.split(':')[0]) for f in fields[1:3]]
                    other = ends[0] if ends[1] == current else ends[1]
                    nets[current]['coupling'][other] += float(fields[3])
                elif section == 'res' and len(fields) == 4:
                    nets[current]['r'] += float(fields[3])
    if not nets:
        sys.exit("no net matches")
    for name in sorted(nets):
        net = nets[name]
        partners = ', '.join(f'{k} {v * 1000:.2f}' for k, v in net['coupling'].most_common(4))
        print(f"{name:24s} total {net['total'] * 1000:6.2f} fF  ground {net['ground'] * 1000:6.2f}  "
              f"coupling {sum(net['coupling'].values()) * 1000:5.2f}  R {net['r']:7.1f} ohm  | {partners}")


if __name__ == '__main__':
    main()
