#!/usr/bin/env python3
"""Print the boundary-slack rows of doc/budgets.rst from the flat timing logs.

Usage: python3 scripts/budget_table.py CHECKS_DIR

CHECKS_DIR holds flat_timing_{func,shift}-{slow,fast}.log from `make flat-timing`. Each log gives, for every
partition copy, the worst setup and hold slack of the flat paths that cross its boundary. A missing log or a
missing line stops the script with an error, so that no figure of the table is left out or invented.
"""
import re
import sys

COPIES = {'u_channel0': 'P0, R0', 'u_channel1': 'P1, R0', 'u_channel2': 'P2, MY', 'u_channel3': 'P3, MY'}
COLUMNS = [('setup', 'slow'), ('hold', 'slow'), ('setup', 'fast'), ('hold', 'fast')]
LINE = re.compile(r'(u_channel\d) (setup|hold), worst across its boundary: ([-0-9.]+) ns')


def main(checks_dir):
    values = {}
    for mode in ('func', 'shift'):
        for corner in ('slow', 'fast'):
            with open(f'{checks_dir}/flat_timing_{mode}-{corner}.log') as log:
                for line in log:
                    match = LINE.match(line)
                    if match:
                        values[(match.group(1), mode, match.group(2), corner)] = float(match.group(3))
    rows = []
    for copy, place in COPIES.items():
        for mode in ('func', 'shift'):
            rows.append(f'   * - ``{copy}`` ({place})')
            rows.append(f'     - ``{mode}``')
            for check, corner in COLUMNS:
                key = (copy, mode, check, corner)
                if key not in values:
                    sys.exit(f'no {check} slack at {corner} in {mode} for {copy} in {checks_dir}')
                rows.append(f'     - {values[key]:+.3f}')
    print('\n'.join(rows))


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
