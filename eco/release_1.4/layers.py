#!/usr/bin/env python3
# =============================================================================
# layers.py : nets and layers that an ECO changed, from two DEFs
# =============================================================================

import argparse
import re
import sys

# Vias of the technology LEF, named VIAnm between Mn and Mm
TECH_VIA = re.compile(r'^VIA(\d)(\d)$')
LAYER = re.compile(r'^[MV]\d$')


def read_def(path):
    # Cells with master and place, the layers of each generated via, and the
    # connections and wiring of every net, special nets included
    cells = {}
    vias = {}
    nets = {}
    section = None
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ('VIAS', 'COMPONENTS', 'NETS', 'SPECIALNETS') and line[0] != ' ':
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == '-':
                name = words[1]
                lines = []
            if name is None:
                continue
            lines.append(line.strip())
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(lines)
            if section == 'COMPONENTS':
                place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
                cells[name] = (text.split()[2], place.groups()[1:] if place else None)
            elif section == 'VIAS':
                vias[name] = set(re.findall(r'\b([MV]\d)\b', text))
            else:
                nets[(section, name)] = text
            name = None
    if not cells or not nets:
        raise SystemExit(f'{path}: no COMPONENTS or NETS read')
    return cells, vias, nets


def split_net(text):
    # Connections, and the wiring as a set of segments, since a writer may
    # list the same segments in another order
    index = text.find('+ ROUTED')
    if index < 0:
        index = text.find('+ FIXED')
    head = text if index < 0 else text[:index]
    wiring = '' if index < 0 else text[index:]
    wiring = re.sub(r'^\+ (ROUTED|FIXED)\s*', '', wiring).rstrip(' ;')
    segments = frozenset(segment.strip() for segment in re.split(r'\bNEW\b', wiring) if segment.strip())
    connections = frozenset(re.findall(r'\( (\S+) (\S+) \)', head))
    return connections, segments


def segment_layers(segments, vias):
    layers = set()
    for segment in segments:
        for word in segment.replace('(', ' ').replace(')', ' ').split():
            if LAYER.match(word):
                layers.add(word)
            elif TECH_VIA.match(word):
                low, high = TECH_VIA.match(word).groups()
                layers.update({f'M{low}', f'V{low}', f'M{high}'})
            elif word in vias:
                layers.update(vias[word])
    return layers


def layer_key(layer):
    return (int(layer[1:]), layer[0] == 'V')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    options = parser.parse_args()
    start_cells, start_vias, start_nets = read_def(options.start)
    final_cells, final_vias, final_nets = read_def(options.final)

    # Cells: a metal-only change keeps every master and place
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])

    rewired = []
    rerouted = []
    counts = {}
    for key in sorted(set(start_nets) | set(final_nets)):
        before = split_net(start_nets.get(key, ''))
        after = split_net(final_nets.get(key, ''))
        if before[0] != after[0]:
            rewired.append(key)
        if before[1] == after[1]:
            continue
        rerouted.append(key)
        changed = (before[1] - after[1]) | (after[1] - before[1])
        for layer in segment_layers(changed, {**start_vias, **final_vias}):
            counts[layer] = counts.get(layer, 0) + 1

    print(f'cells added: {len(added)}')
    print(f'cells removed: {len(removed)}')
    print(f'cells resized: {len(resized)}')
    print(f'cells moved: {len(moved)}')
    for word, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        for name in names:
            print(f'  {word} {name}')
    print(f'nets whose connections changed: {len(rewired)}')
    for section, name in rewired:
        print(f'  {name}' + (' (special)' if section == 'SPECIALNETS' else ''))
    print(f'nets whose wiring changed: {len(rerouted)}')
    for section, name in rerouted:
        print(f'  {name}' + (' (special)' if section == 'SPECIALNETS' else ''))
    print('layers with changed wiring or vias (nets):')
    for layer in sorted(counts, key=layer_key):
        print(f'  {layer:<4} {counts[layer]}')
    # The frozen table holds the layers that the ECO leaves as they were.
    used = set()
    for key, text in start_nets.items():
        used |= segment_layers(split_net(text)[1], start_vias)
    changed = ', '.join(f'"{layer}"' for layer in sorted(counts, key=layer_key))
    kept = ', '.join(f'"{layer}"' for layer in sorted(used - set(counts), key=layer_key))
    print(f'changed layers: [{changed}]')
    print(f'unchanged layers: [{kept}]')


if __name__ == '__main__':
    sys.exit(main())
