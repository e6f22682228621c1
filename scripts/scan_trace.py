#!/usr/bin/env python3
"""Chain lengths of a scan-stitched netlist, traced from each scan_in port
through SI pins, buffers, inverters and hold cells to its scan_out port. Writes
one line a chain in the form of the flow's chain report; exits 1 on any chain
it can't follow and on any scan flop that no chain reaches. Spare flops are
plain flops on no chain, and are only counted."""
import re
import sys

netlist, output = sys.argv[1:]
text = open(netlist).read()

instance = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
pin = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')

# loads of every net, and the output net of each buffer, inverter and flop
loads = {}
cells = {}
for match in instance.finditer(text):
    cell, name, body = match.groups()
    if cell in ('module', 'input', 'output', 'wire', 'assign'):
        continue
    pins = dict(pin.findall(body))
    cells[name] = (cell, pins)
    for port, net in pins.items():
        loads.setdefault(net, []).append((name, port))


def passes(name, cell, pins):
    """A buffer, inverter or hold cell that the scan path goes through. Every
    instance named hold* is a hold cell, a buffer or one of the kit's delay
    cells."""
    return 'Y' in pins and (re.match(r'(BUF|INV|HB|CKINVDC)', cell) is not None or name.startswith('hold'))


def scan_port(net):
    """The scan_out port that net reaches through buffers and inverters, with
    the inverters passed (repair may put a pair on the gate's output), or
    (None, 0)."""
    inversions = 0
    for _ in range(16):
        if re.fullmatch(r'scan_out\[\d+\]', net):
            return net, inversions
        stages = [name for name, port in loads.get(net, [])
                  if port == 'A' and passes(name, *cells[name])]
        if len(stages) != 1:
            return None, 0
        inversions += cells[stages[0]][0].startswith(('INV', 'CKINVDC'))
        net = cells[stages[0]][1]['Y']
    return None, 0


def follow(net):
    """Next flop on the scan path from net, or the scan_out port, searched
    through every buffer and inverter that the net feeds: (kind, name, inversions)."""
    found = []
    frontier = [(net, 0)]
    for _ in range(32):
        next_frontier = []
        for current, inversions in frontier:
            for name, port in loads.get(current, []):
                cell, pins = cells[name]
                if port == 'SI':
                    found.append(('flop', name, inversions))
                elif cell.startswith('AND2') and port in ('A', 'B') and scan_port(pins['Y'])[0]:
                    port_name, port_inversions = scan_port(pins['Y'])
                    found.append(('out', port_name, inversions + port_inversions))
                elif port == 'A' and passes(name, cell, pins):
                    next_frontier.append((pins['Y'], inversions + cell.startswith(('INV', 'CKINVDC'))))
        frontier = next_frontier
        if not frontier:
            break
    if len(found) != 1:
        return 'lost', f'{net} ({len(found)} scan paths)', 0
    return found[0]


lines = []
for chain in range(16):
    net = f'scan_in[{chain}]'
    length = 0
    extra_inversions = 0
    first = None
    while True:
        kind, name, inversions = follow(net)
        extra_inversions += inversions
        if kind == 'lost':
            sys.exit(f'scan_trace: chain {chain} lost at net {name} after {length} flops')
        if kind == 'out':
            if name != f'scan_out[{chain}]':
                sys.exit(f'scan_trace: chain {chain} ends at {name}')
            break
        length += 1
        first = first or name
        if length > 100000:
            sys.exit(f'scan_trace: chain {chain} loops')
        net = cells[name][1]['QN']
    if extra_inversions % 2:
        sys.exit(f'scan_trace: chain {chain} has {extra_inversions} inverters on its path')
    lines.append(f'chain {chain} traced {length} flops, first {first}\n')

# every scan flop must sit on exactly one chain
scan_flops = sum(1 for cell, pins in cells.values() if 'SI' in pins)
traced = sum(int(line.split()[3]) for line in lines)
if traced != scan_flops:
    sys.exit(f'scan_trace: {scan_flops - traced} scan flops on no chain ({traced} traced of {scan_flops})')

spare_flops = sum(1 for name, (cell, pins) in cells.items()
                  if re.fullmatch(r'spare_r\d+c\d+_dff_\d+', name) and 'CLK' in pins and 'SI' not in pins)

open(output, 'w').writelines(lines)
print(f'scan_trace: 16 chains traced, {traced} flops; {spare_flops} spare flops, which are no scan flops, left out')
