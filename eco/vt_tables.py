"""Leakage and mean delay of each standard cell in one corner's Liberty files.

Writes one line a cell: name, mean leakage over its states (pW) and mean of every cell_rise and
cell_fall table entry (ps). The leakage-recovery ECO orders its swaps by these figures only.
"""
import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def read_library(path, cells):
    opener = gzip.open if path.endswith('.gz') else open
    stack = []
    cell = None
    collecting = False
    with opener(path, 'rt') as text:
        for line in text:
            match = GROUP.match(line)
            if match:
                stack.append(match.group(1))
                if match.group(1) == 'cell':
                    cell = match.group(2).strip().strip('"')
                    cells[cell] = {'leakage': [], 'delay': []}
            top = stack[-1] if stack else ''
            if cell and top == 'leakage_power':
                value = re.search(r'\bvalue\s*:\s*(' + NUMBER.pattern + ')', line)
                if value:
                    cells[cell]['leakage'].append(float(value.group(1)))
            if cell and top in ('cell_rise', 'cell_fall'):
                if re.search(r'\bvalues\s*\(', line):
                    collecting = True
                    line = line.split('values', 1)[1]
                if collecting:
                    cells[cell]['delay'].extend(float(n) for n in NUMBER.findall(line))
                    if ');' in line:
                        collecting = False
            closes = line.count('}')
            for _ in range(closes):
                if stack:
                    if stack.pop() == 'cell':
                        cell = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('libs', nargs='+')
    args = parser.parse_args()
    cells = {}
    for path in args.libs:
        read_library(path, cells)
    rows = []
    for name in sorted(cells):
        figures = cells[name]
        if not figures['delay'] and not figures['leakage']:
            continue
        leakage = sum(figures['leakage']) / len(figures['leakage']) if figures['leakage'] else 0.0
        delay = sum(figures['delay']) / len(figures['delay']) if figures['delay'] else 0.0
        rows.append(f'{name} {leakage:.3f} {delay:.3f}')
    if not rows:
        sys.exit('vt_tables: no cell read')
    with open(args.out, 'w') as out:
        out.write('\n'.join(rows) + '\n')
    print(f'vt_tables: {len(rows)} cells from {len(args.libs)} files')


if __name__ == '__main__':
    main()
