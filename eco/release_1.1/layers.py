#!/usr/bin/env python3
# =============================================================================
# layers.py : nets and layers that an ECO changed, from two DEFs
# =============================================================================

import argparse
import re
import sys

LAYER = re.compile(r'\b(M[1-9]|V[1-9])\b')


def nets_of(path):
    # Routing of every regular net, as its text, and the cells by name
    nets = {}
    cells = {}
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('END COMPONENTS'):
                section = None
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    cells[match.group(1)] = match.group(2)
            elif section == 'nets':
                match = re.match(r'\s*-\s+(\S+)', line)
                if match:
                    name = match.group(1)
                    lines = []
                lines.append(line.strip())
                if line.rstrip().endswith(';') and name is not None:
                    nets[name] = ' '.join(lines)
                    name = None
    if not nets or not cells:
        raise SystemExit(f'{path}: no NETS or COMPONENTS section read')
    return nets, cells


def routing(text):
    # The wiring after the connections, without the pin list
    index = text.find('+ ROUTED')
    return text[index:] if index >= 0 else ''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    options = parser.parse_args()
    start_nets, start_cells = nets_of(options.start)
    final_nets, final_cells = nets_of(options.final)

    fill = re.compile(r'^(FILLER|TAPCELL|DECAP)')
    added = sorted(name for name, master in final_cells.items()
                   if name not in start_cells and not fill.match(master))
    removed = sorted(name for name, master in start_cells.items()
                     if name not in final_cells and not fill.match(master))

    changed = []
    layers = {}
    for name in sorted(set(start_nets) | set(final_nets)):
        before = routing(start_nets.get(name, ''))
        after = routing(final_nets.get(name, ''))
        if before == after:
            continue
        changed.append(name)
        for layer in set(LAYER.findall(before)) | set(LAYER.findall(after)):
            layers[layer] = layers.get(layer, 0) + 1

    print(f'logic cells added: {len(added)}')
    print(f'logic cells removed: {len(removed)}')
    for name in removed:
        print(f'  removed {name} {start_cells[name]}')
    print(f'nets whose routing changed: {len(changed)}')
    for name in changed:
        print(f'  {name}')
    print('layers with changed wiring (nets):')
    for layer in sorted(layers, key=lambda value: (value[0], int(value[1:]))):
        print(f'  {layer:<4} {layers[layer]}')


if __name__ == '__main__':
    sys.exit(main())
