#!/usr/bin/env python3
# =============================================================================
# compare.py : slack and power of two sign-off runs side by side
# =============================================================================

import argparse
import json
import re
import sys


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report['checks']
    found = {'verdict': report.get('verdict')}
    for check in ('slack', 'power'):
        if check not in checks:
            raise SystemExit(f'{path}: no {check} check in the report')
    for item in checks['slack']['items']:
        match = re.match(r'([-0-9.e]+) ns', item['text'])
        if not match:
            raise SystemExit(f'{path}: unread slack item {item["name"]}: {item["text"]}')
        found[item['name']] = float(match.group(1)) * 1000.0
    power = checks['power'].get('figures', {}).get('power_mw', {}).get('value')
    if power is None:
        raise SystemExit(f'{path}: no power figure')
    found['power'] = power
    frozen = checks.get('frozen', {}).get('figures', {})
    for name, value in frozen.items():
        found[name] = value['value']
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--labels', nargs=2, default=['1.0', 'ECO'])
    options = parser.parse_args()
    before = figures(options.before)
    after = figures(options.after)

    rows = []
    for mode in ('func', 'shift'):
        for kind in ('setup', 'hold', 'output_setup', 'output_hold'):
            for corner in ('SS', 'FF'):
                name = f'{kind}/{mode}/{corner}'
                if name not in before or name not in after:
                    raise SystemExit(f'no item {name} in both runs')
                rows.append((f'{kind} {mode} {corner} (ps)', f'{before[name]:+.1f}', f'{after[name]:+.1f}'))
    rows.append(('power at TT (mW)', f'{before["power"]:.2f}', f'{after["power"]:.2f}'))

    width = max(len(row[0]) for row in rows)
    rule = f'{"=" * width} {"=" * 10} {"=" * 10}'
    print(rule)
    print(f'{"Figure":<{width}} {options.labels[0]:>10} {options.labels[1]:>10}')
    print(rule)
    for label, first, second in rows:
        print(f'{label:<{width}} {first:>10} {second:>10}')
    print(rule)


if __name__ == '__main__':
    sys.exit(main())
